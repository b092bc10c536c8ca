# HOLD CELL NAMES
# The resizer names each buffer that it inserts for hold hold<N>, also in the hold pass within a setup repair,
# and no other step of the flow uses that prefix.
proc is_hold_name {name} {
  return [regexp {^hold[0-9]+$} $name]
}

# REPEATERS
# A buffer or an inverter passes a hold cell's delay to all its loads, so the trace runs through both. The SRAM
# wrappers invert write data just before the macro pins, and many hold cells sit before those inverters.
set repeater_kinds [dict create]
proc repeater_kind {master} {
  global repeater_kinds
  set name [$master getName]
  if {![dict exists $repeater_kinds $name]} {
    set kind none
    set cells [get_lib_cells -quiet */$name]
    if {[llength $cells] > 0} {
      if {[get_property [lindex $cells 0] is_buffer]} {
        set kind buffer
      } elseif {[get_property [lindex $cells 0] is_inverter]} {
        set kind inverter
      }
    }
    dict set repeater_kinds $name $kind
  }
  return [dict get $repeater_kinds $name]
}

# ENDPOINT CLASSES
# Order of precedence
set class_order {macro_input scan_input data_input output_port other}

proc sink_class {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return macro_input
  }
  if {[$master isSequential] && $pin eq "SI"} {
    return scan_input
  }
  if {[$master isSequential] && $pin eq "D"} {
    return data_input
  }
  return other
}

# Sinks through repeaters
# Each sink is a list of pin name, class, macro type and whether an inverter lies on the way.
proc forward_sinks {start} {
  set sinks {}
  set queue [list [list $start 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry current inverted
    set nets {}
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend sinks [list [$bterm getName] output_port {} $inverted]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set kind [repeater_kind [$load getMaster]]
        if {$kind eq "none"} {
          set class [sink_class $iterm]
          set type {}
          if {$class eq "macro_input"} {
            set type [[$load getMaster] getName]
          }
          lappend sinks [list "[$load getName]/[[$iterm getMTerm] getName]" $class $type $inverted]
        } elseif {![dict exists $seen [$load getName]]} {
          dict set seen [$load getName] 1
          lappend queue [list $load [expr {$inverted || $kind eq "inverter"}]]
        }
      }
    }
  }
  return $sinks
}

# A cell serves the endpoints among its sinks, and the first of their classes in class_order takes it. Gate
# inputs count only where a cell reaches no endpoint.
proc first_class {sinks} {
  global class_order
  foreach class $class_order {
    if {[lsearch -exact -index 1 $sinks $class] >= 0} {
      return $class
    }
  }
  return none
}
