source [file join [file dirname [info script]] def_sections.tcl]
lassign $argv base_path edited_path routed_path changed_path final_path report_path

set changed [dict create]
set list [open $changed_path]
foreach name [split [string trim [read $list]] \n] {
  dict set changed $name 1
}
close $list

proc fail {message} {
  puts "ECO-SPLICE FAIL $message"
  exit 1
}

set base [read_def_sections $base_path $changed]
set edited [read_def_sections $edited_path]
set routed [read_def_sections $routed_path]

# CHECKS
# The scratch DEF holds the changed nets alone, with the connections of the edited DEF, and the router made no via
# of its own, so its wiring needs no other section.
if {[lsort [dict get $routed order]] ne [lsort [dict keys $changed]]} {
  fail "the routed scratch DEF holds other nets than the changed ones"
}
if {[dict get $routed vias] ne [dict get $edited vias]} {
  fail "the routed scratch DEF has other VIAS than the edited DEF"
}
proc connections {text} {
  regsub {\n      \+ ROUTED .*} $text {} text
  regsub {\s*;\s*$} $text {} text
  return $text
}
dict for {name -} $changed {
  if {![dict exists [dict get $edited blocks] $name]} {
    fail "changed net $name is not in the edited DEF"
  }
  set old [connections [dict get $edited blocks $name]]
  set new [connections [dict get $routed blocks $name]]
  if {$old ne $new} {
    fail "net $name has other connections in the routed scratch DEF"
  }
}

# SPLICE
set final [open $final_path w]
fconfigure $final -translation lf -encoding iso8859-1
puts -nonewline $final [dict get $edited head]
puts $final [dict get $edited count_line]
foreach name [dict get $edited order] {
  if {[dict exists $changed $name]} {
    puts -nonewline $final [dict get $routed blocks $name]
  } else {
    puts -nonewline $final [dict get $edited blocks $name]
  }
}
puts -nonewline $final [dict get $edited tail]
close $final

# FIGURES
set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set report [open $report_path w]
puts $report "CHANGED NETS"
puts $report [format "%-56s %4s %8s %8s %s %6s" net pins old_um new_um \
  [join [lmap layer [lrange $layers 1 6] {format %7s $layer}] {}] vias]
set total_lengths [dict create]
set total_vias [dict create]
set unrouted 0
foreach name [dict keys $changed] {
  set text [dict get $routed blocks $name]
  set pins [regexp -all {\( \S+ \S+ \)} [connections $text]]
  set old_length 0
  if {[dict exists [dict get $base blocks] $name]} {
    lassign [wiring_figures [dict get $base blocks $name]] old_lengths -
    foreach value [dict values $old_lengths] {
      incr old_length $value
    }
  }
  lassign [wiring_figures $text] lengths vias
  set new_length 0
  foreach value [dict values $lengths] {
    incr new_length $value
  }
  set via_count 0
  foreach value [dict values $vias] {
    incr via_count $value
  }
  if {$pins > 1 && $via_count == 0 && $new_length == 0} {
    incr unrouted
  }
  dict for {layer value} $lengths {
    dict incr total_lengths $layer $value
  }
  dict for {via value} $vias {
    dict incr total_vias $via $value
  }
  set columns {}
  foreach layer [lrange $layers 1 6] {
    append columns [format %7.2f [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] / 1000.0 : 0}]]
  }
  puts $report [format "%-56s %4d %8.2f %8.2f %s %6d" $name $pins [expr {$old_length / 1000.0}] \
    [expr {$new_length / 1000.0}] $columns $via_count]
}

puts $report ""
puts $report "BY LAYER"
puts $report [format "%-6s %10s %8s" layer wire_um vias_up]
set touched {}
foreach layer $layers {
  set length [expr {[dict exists $total_lengths $layer] ? [dict get $total_lengths $layer] : 0}]
  set up 0
  dict for {via value} $total_vias {
    if {[regexp {^VIA(\d)} $via -> low] && "M$low" eq $layer} {
      incr up $value
    }
  }
  set down 0
  dict for {via value} $total_vias {
    if {[regexp {^VIA\d(\d)$} $via -> high] && "M$high" eq $layer} {
      incr down $value
    }
  }
  if {$length > 0 || $up > 0 || $down > 0} {
    lappend touched $layer
  }
  puts $report [format "%-6s %10.2f %8d" $layer [expr {$length / 1000.0}] $up]
}
puts $report "layers touched: [join $touched { }]"
close $report

if {$unrouted > 0} {
  fail "$unrouted changed nets with pins have no wiring"
}
if {[lsearch -regexp $touched {^M[89]$}] >= 0} {
  fail "changed nets have wiring on M8 or M9"
}
puts "ECO-SPLICE PASS [dict size $changed] changed nets spliced into $final_path"
