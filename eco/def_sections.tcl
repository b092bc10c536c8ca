# Splits a DEF into the text before its NETS section, the NETS count line, each net's lines by name in file order,
# and the text after the section. VIAS and SPECIALNETS are kept as text as well. With a dict of names as keep,
# only those nets' lines are stored. Lines are read and written as bytes, so that a copy is exact.
proc read_def_sections {path {keep {}}} {
  set channel [open $path]
  fconfigure $channel -translation lf -encoding iso8859-1
  set head {}
  set tail {}
  set vias {}
  set special {}
  set order {}
  set blocks [dict create]
  set count_line {}
  set section {}
  set net {}
  while {[gets $channel line] >= 0} {
    if {$section eq "nets"} {
      if {$line eq "END NETS"} {
        set section after
        append tail $line \n
        continue
      }
      if {$net eq ""} {
        if {![regexp {^    - (\S+)} $line -> net]} {
          close $channel
          error "$path: no net statement at '[string range $line 0 60]'"
        }
        lappend order $net
        set text {}
      }
      append text $line \n
      if {[regexp {;\s*$} $line]} {
        if {$keep eq "" || [dict exists $keep $net]} {
          if {[dict exists $blocks $net]} {
            close $channel
            error "$path: net $net stated twice"
          }
          dict set blocks $net $text
        }
        set net {}
      }
      continue
    }
    if {$section eq "after"} {
      append tail $line \n
      continue
    }
    if {[string match "NETS *" $line]} {
      set section nets
      set count_line $line
      continue
    }
    append head $line \n
    if {[string match "VIAS *" $line]} {
      set section vias
    } elseif {[string match "SPECIALNETS *" $line]} {
      set section special
    }
    if {$section eq "vias"} {
      append vias $line \n
    } elseif {$section eq "special"} {
      append special $line \n
    }
    if {[string match "END VIAS" $line] || [string match "END SPECIALNETS" $line]} {
      set section {}
    }
  }
  close $channel
  if {$count_line eq "" || $section ne "after" || $net ne ""} {
    error "$path: no complete NETS section"
  }
  if {![regexp {^NETS (\d+) ;$} $count_line -> stated] || $stated != [llength $order]} {
    error "$path: '$count_line' for [llength $order] nets"
  }
  return [dict create head $head count_line $count_line order $order blocks $blocks tail $tail vias $vias \
    special $special]
}

# Wire length in microns by layer and vias by name, of one net's DEF lines.
proc wiring_figures {text} {
  set lengths [dict create]
  set vias [dict create]
  set routing [regexp -inline {\+ ROUTED .*} $text]
  if {$routing eq ""} {
    return [list $lengths $vias]
  }
  foreach statement [regexp -all -inline {(?:\+ ROUTED|NEW) [^\n]*} [lindex $routing 0]] {
    regsub {;\s*$} $statement {} statement
    regsub {^(\+ ROUTED|NEW) } $statement {} statement
    set tokens [lassign [regexp -all -inline {\S+} $statement] layer]
    set x {}
    set y {}
    set i 0
    while {$i < [llength $tokens]} {
      set token [lindex $tokens $i]
      if {$token in {TAPER VIRTUAL}} {
        incr i
      } elseif {$token in {TAPERRULE STYLE MASK}} {
        incr i 2
      } elseif {$token eq "RECT"} {
        incr i 7
      } elseif {$token eq "("} {
        set new_x [lindex $tokens [expr {$i + 1}]]
        set new_y [lindex $tokens [expr {$i + 2}]]
        set end [lsearch -start $i $tokens ")"]
        if {$new_x eq "*"} {
          set new_x $x
        }
        if {$new_y eq "*"} {
          set new_y $y
        }
        if {$x ne ""} {
          dict incr lengths $layer [expr {abs($new_x - $x) + abs($new_y - $y)}]
        }
        set x $new_x
        set y $new_y
        set i [expr {$end + 1}]
      } else {
        dict incr vias $token
        # A via moves the path to its other layer.
        if {[regexp {^VIA(\d)(\d)$} $token -> low high]} {
          set layer [expr {"M$low" eq $layer ? "M$high" : "M$low"}]
        }
        incr i
      }
    }
  }
  return [list $lengths $vias]
}
