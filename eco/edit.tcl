source [file join [file dirname [info script]] session.tcl]
read_def $::env(ECO_BASE_DEF)
set block [ord::get_db_block]

# EDIT LIST
# One edit a line, its fields split at white space, names written as the DEF writes them, escapes included:
#   create NET                   a new signal net
#   connect INSTANCE PIN NET     a pin that is free onto a net
#   disconnect INSTANCE PIN      a pin off its net
# Text from a # to the end of the line is a comment. A pin moves by a disconnect and then a connect. Supply nets,
# clock nets and nets with a non-default rule are refused, since the grid and the clock tree are frozen.
proc refuse {number message} {
  puts "ECO-EDIT FAIL line $number: $message"
  exit 1
}

proc signal_pin {number instance_name pin_name} {
  set instance [$::block findInst $instance_name]
  if {$instance eq "NULL"} {
    refuse $number "no instance $instance_name"
  }
  set iterm [$instance findITerm $pin_name]
  if {$iterm eq "NULL"} {
    refuse $number "[[$instance getMaster] getName] has no pin $pin_name"
  }
  if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
    refuse $number "$instance_name $pin_name is not a signal pin"
  }
  return $iterm
}

proc editable_net {number net} {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} {
    refuse $number "[$net getName] is a supply, clock or special net"
  }
}

# Pins of each edited net before its first edit, in the order the edits reach them. A new net has none.
set edited [dict create]
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "PIN [$bterm getName]"
  }
  return [lsort $pins]
}
proc mark_edited {net} {
  if {![dict exists $::edited [$net getName]]} {
    dict set ::edited [$net getName] [net_pins $net]
  }
}

set edits [open $::env(ECO_EDITS)]
set created {}
set number 0
set edit_count 0
while {[gets $edits line] >= 0} {
  incr number
  regsub {#.*} $line {} line
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] == 0} {
    continue
  }
  set fields [lassign $fields keyword]
  switch -- $keyword {
    create {
      if {[llength $fields] != 1} {
        refuse $number "create takes one net name"
      }
      set name [lindex $fields 0]
      if {[$block findNet $name] ne "NULL"} {
        refuse $number "net $name exists"
      }
      set net [odb::dbNet_create $block $name]
      $net setSigType SIGNAL
      mark_edited $net
      lappend created $name
    }
    connect {
      if {[llength $fields] != 3} {
        refuse $number "connect takes an instance, a pin and a net"
      }
      lassign $fields instance_name pin_name net_name
      set iterm [signal_pin $number $instance_name $pin_name]
      if {[$iterm getNet] ne "NULL"} {
        refuse $number "$instance_name $pin_name is on [[$iterm getNet] getName]; disconnect it first"
      }
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        refuse $number "no net $net_name"
      }
      editable_net $number $net
      mark_edited $net
      $iterm connect $net
    }
    disconnect {
      if {[llength $fields] != 2} {
        refuse $number "disconnect takes an instance and a pin"
      }
      lassign $fields instance_name pin_name
      set iterm [signal_pin $number $instance_name $pin_name]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        refuse $number "$instance_name $pin_name is on no net"
      }
      editable_net $number $net
      mark_edited $net
      $iterm disconnect
    }
    default {
      refuse $number "unknown edit $keyword"
    }
  }
  incr edit_count
}
close $edits
if {$edit_count == 0} {
  refuse $number "no edits"
}

# CHANGED NETS
# A net is changed when it is new or its pins differ after all edits. A pin taken off and put back leaves it held.
set changed [dict create]
dict for {name before} $edited {
  if {$name in $created || [net_pins [$block findNet $name]] ne $before} {
    dict set changed $name $before
  }
}
if {[dict size $changed] == 0} {
  refuse $number "the edits change no net"
}

# DRIVERS
# Each changed net with a load keeps exactly one driver: an output pin or an input port.
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] in {OUTPUT INOUT}} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers > 1 || ($loads > 0 && $drivers == 0)} {
    puts "ECO-EDIT FAIL net $name has $drivers drivers and $loads loads"
    exit 1
  }
}

# OLD WIRING
foreach name [dict keys $changed] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# OUTPUTS
write_def $work/edited.def
set list [open $work/changed_nets.txt w]
set report [open $work/edit.rpt w]
puts $report "edits $edit_count"
puts $report "changed nets [dict size $changed]"
puts $report [format "%-60s %8s %8s" net before after]
dict for {name before} $changed {
  puts $list $name
  set after [llength [net_pins [$block findNet $name]]]
  puts $report [format "%-60s %8s %8s" $name [expr {$name in $created ? "new" : [llength $before]}] $after]
}
close $list
close $report
puts "ECO-EDIT PASS $edit_count edits, [dict size $changed] changed nets"
