source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count 4
source [file join [file dirname [info script]] hold_trace.tcl]

proc fail {message} {
  puts "FAIL hold_cells: $message"
  exit 1
}

# STAGE DATABASES
if {![info exists ::env(HOLD_RESULTS)]} {
  fail "HOLD_RESULTS names no results folder"
}
set results $::env(HOLD_RESULTS)
set stages {
  placed {}
  cts clock_tree
  route_global global_route
  route_detail detailed_route
  routed eco
}

# HOLD CELLS BY STAGE
# The name tells the repair, and the instance sets of consecutive stages tell the step. Neither is enough alone:
# names carry no stage, and the sets also gain setup buffers, clock buffers and rebuilt logic.
set previous {}
set first_stage {}
foreach {database stage} $stages {
  set path [file join $results $database.odb]
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  if {[catch {read_db $path} message]} {
    fail "cannot read $path: $message"
  }
  set present [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[is_hold_name $name]} {
      dict set present $name 1
    }
  }

  if {$stage eq ""} {
    if {[dict size $present] > 0} {
      fail "[dict size $present] cells named hold<N> in $database.odb, before any hold repair"
    }
  } else {
    set added 0
    set removed 0
    dict for {name flag} $present {
      if {![dict exists $previous $name]} {
        incr added
        dict set first_stage $name $stage
      }
    }
    dict for {name flag} $previous {
      if {![dict exists $present $name]} {
        incr removed
        dict unset first_stage $name
      }
    }
    dict set stage_added $stage $added
    dict set stage_removed $stage $removed
  }
  set previous $present
  set last_database $database
  ord::clear
}

# LAST DATABASE
# Liberty of the hold corner
set lib_corner FF
source [file join [file dirname [info script]] .. flow libraries.tcl]
set path [file join $results $last_database.odb]
if {[catch {read_db $path} message]} {
  fail "cannot read $path: $message"
}
set block [ord::get_db_block]

# FORWARD TRACE
set traced 0
set shared 0
set inverted 0
set macro_cells [dict create]
set macro_of_endpoint [dict create]
set beyond_cells [dict create]
set endpoint_cells [dict create]
set stage_cells [dict create]
set stage_endpoints [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![is_hold_name $name]} {
    continue
  }
  incr traced
  if {![dict exists $first_stage $name]} {
    fail "$name is in $last_database.odb but not in the stage sets"
  }
  if {[repeater_kind [$inst getMaster]] ne "buffer"} {
    fail "$name is a [[$inst getMaster] getName], no buffer"
  }
  # Sinks and class
  set sinks [forward_sinks $inst]
  if {[llength $sinks] == 0} {
    fail "$name drives nothing"
  }

  set class [first_class $sinks]
  set endpoints [lsort -unique -index 0 [lsearch -all -inline -exact -index 1 $sinks $class]]
  set classes [lsort -unique [lmap sink $sinks {lindex $sink 1}]]
  if {[llength [lsearch -all -inline -not -exact $classes other]] > 1} {
    incr shared
  }
  if {[lsearch -exact -index 3 $endpoints 1] >= 0} {
    incr inverted
  }

  # Tallies
  set stage [dict get $first_stage $name]
  dict incr stage_cells "$stage $class"
  foreach sink $endpoints {
    set pin [lindex $sink 0]
    dict incr endpoint_cells [list $class $pin]
    dict set stage_endpoints "$stage $class" $pin 1
    if {$class eq "macro_input"} {
      dict set macro_of_endpoint $pin [lindex $sink 2]
    }
  }
  if {$class eq "macro_input"} {
    dict incr macro_cells [lindex $endpoints 0 2]
  }

  # Other class beyond its gate
  if {$class eq "other"} {
    set beyond {}
    foreach sink $endpoints {
      set gate [$block findInst [file dirname [lindex $sink 0]]]
      if {$gate ne "NULL" && ![[$gate getMaster] isSequential]} {
        lappend beyond {*}[forward_sinks $gate]
      }
    }
    dict incr beyond_cells [first_class $beyond]
  }
}

# TABLE
proc mean {total count} {
  if {$count == 0} {
    return 0.00
  }
  return [format %.2f [expr {double($total) / $count}]]
}

# Stages
set stage_sum 0
set table_sum 0
foreach {database stage} $stages {
  if {$stage eq ""} {
    continue
  }
  set kept 0
  foreach class $class_order {
    if {[dict exists $stage_cells "$stage $class"]} {
      incr kept [dict get $stage_cells "$stage $class"]
    }
  }
  puts "HOLD stage=$stage added=[dict get $stage_added $stage] removed=[dict get $stage_removed $stage] kept=$kept"
  incr stage_sum [expr {[dict get $stage_added $stage] - [dict get $stage_removed $stage]}]
  if {$kept == 0} {
    continue
  }
  foreach class $class_order {
    set cells 0
    set endpoints 0
    if {[dict exists $stage_cells "$stage $class"]} {
      set cells [dict get $stage_cells "$stage $class"]
      set endpoints [dict size [dict get $stage_endpoints "$stage $class"]]
    }
    incr table_sum $cells
    puts "HOLD stage=$stage class=$class cells=$cells endpoints=$endpoints"
  }
}

# Classes
# per_endpoint counts, for each endpoint, the cells of its class upstream of it, also those shared with others.
set class_sum 0
foreach class $class_order {
  set cells 0
  foreach {key count} $stage_cells {
    if {[lindex $key 1] eq $class} {
      incr cells $count
    }
  }
  incr class_sum $cells
  set endpoints 0
  set upstream 0
  set most 0
  foreach {key count} $endpoint_cells {
    if {[lindex $key 0] eq $class} {
      incr endpoints
      incr upstream $count
      set most [expr {max($most, $count)}]
    }
  }
  set average [mean $upstream $endpoints]
  puts "HOLD class=$class cells=$cells endpoints=$endpoints per_endpoint=$average max=$most"
}

# Macro types
# inputs counts the connected signal inputs of all macros of the type, with or without hold cells.
set macro_inputs [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set type [[$inst getMaster] getName]
  dict incr macro_inputs $type 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![$iterm isClocked]} {
      dict incr macro_inputs $type
    }
  }
}
set macro_sum 0
foreach type [lsort [dict keys $macro_inputs]] {
  set endpoints 0
  set upstream 0
  set most 0
  foreach {key count} $endpoint_cells {
    set pin [lindex $key 1]
    if {[lindex $key 0] eq "macro_input" && [dict get $macro_of_endpoint $pin] eq $type} {
      incr endpoints
      incr upstream $count
      set most [expr {max($most, $count)}]
    }
  }
  set cells 0
  if {[dict exists $macro_cells $type]} {
    set cells [dict get $macro_cells $type]
  }
  incr macro_sum $cells
  set average [mean $upstream $endpoints]
  set inputs [dict get $macro_inputs $type]
  puts "HOLD class=macro_input macro=$type inputs=$inputs cells=$cells endpoints=$endpoints per_endpoint=$average\
    max=$most"
}

# Notes
foreach class [concat $class_order none] {
  if {[dict exists $beyond_cells $class]} {
    puts "HOLD class=other beyond_gate=$class cells=[dict get $beyond_cells $class]"
  }
}
puts "HOLD shared cells=$shared"
puts "HOLD through_inverter cells=$inverted"
puts "HOLD total cells=$traced"

# SUMS
set macro_class 0
foreach {key count} $stage_cells {
  if {[lindex $key 1] eq "macro_input"} {
    incr macro_class $count
  }
}
set sums [list stages $stage_sum "stage table" $table_sum classes $class_sum "first stages" [dict size $first_stage]]
foreach {what sum} $sums {
  if {$sum != $traced} {
    fail "$what add up to $sum hold cells, the last database holds $traced"
  }
}
if {$macro_sum != $macro_class} {
  fail "macro types add up to $macro_sum hold cells, the macro class holds $macro_class"
}
if {$traced == 0} {
  fail "no hold cells in $last_database.odb"
}
puts "HOLD PASS"
