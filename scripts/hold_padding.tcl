set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
set_thread_count 4
source [file join [file dirname [info script]] hold_trace.tcl]

proc fail {message} {
  puts "FAIL hold_padding: $message"
  exit 1
}

# INPUTS
if {![info exists ::env(HOLD_RESULTS)]} {
  fail "HOLD_RESULTS names no results folder"
}
set path [file join $::env(HOLD_RESULTS) routed.odb]
if {![file readable $path]} {
  fail "cannot read $path"
}
foreach variable {SDC_FILE SDC_SHIFT_FILE} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    fail "$variable names no readable constraints file"
  }
}
set rules $platform_dir/rcx_patterns.rules
if {![file readable $rules]} {
  fail "cannot read $rules"
}

# ROUTED DATABASE
# Liberty of both corners
set timing_corners $corner_libraries
source $flow_dir/libraries.tcl
if {[catch {read_db $path} message]} {
  fail "cannot read $path: $message"
}
set block [ord::get_db_block]

# Every signal net with more than one pin carries wire
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  fail "[llength $unrouted] unrouted nets in $path, such as [lrange $unrouted 0 2]"
}

# TIMING
# Both modes, extracted as the routed-database repair times them
set ::clock_tree_built 1
if {[catch {source $flow_dir/modes.tcl} message]} {
  fail "cannot set the modes: $message"
}
source $platform_dir/setRC.tcl
set_extraction_rules_file $rules
extract_parasitics -for_timing

# ENDPOINTS BY CLASS
# Flip-flop classes only, in class_order. A class counts each of its hold cells once, also one that reaches
# several endpoints.
set classes {scan_input data_input}
set class_cells [dict create]
set class_endpoints [dict create]
foreach class $classes {
  dict set class_cells $class 0
  dict set class_endpoints $class {}
}
foreach inst [$block getInsts] {
  if {![is_hold_name [$inst getName]]} {
    continue
  }
  set sinks [forward_sinks $inst]
  set class [first_class $sinks]
  if {![dict exists $class_cells $class]} {
    continue
  }
  dict incr class_cells $class
  foreach sink [lsearch -all -inline -exact -index 1 $sinks $class] {
    dict lappend class_endpoints $class [lindex $sink 0]
  }
}

# PERCENTILES
# The p-th percentile is the sorted value at zero-based rank floor(n p / 100), without interpolation, so the
# median of an odd count is the middle value.
proc percentile {sorted p} {
  return [lindex $sorted [expr {[llength $sorted] * $p / 100}]]
}

# HOLD SLACK
# Each endpoint takes its worst path over the FF scenes of both modes.
set hold_scenes {fast shift_fast}
foreach class $classes {
  set endpoints [lsort -unique [dict get $class_endpoints $class]]
  if {[llength $endpoints] == 0} {
    fail "no $class endpoints behind hold cells in $path"
  }
  set pins {}
  foreach name $endpoints {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      fail "$name is no single pin of the timing graph"
    }
    lappend pins $pin
  }

  set slacks [dict create]
  foreach scene $hold_scenes {
    set command [list find_timing_paths -path_delay min -scenes $scene -to $pins \
      -group_path_count [llength $pins] -endpoint_path_count 1]
    if {[catch $command ends]} {
      fail "no hold paths in scene $scene: $ends"
    }
    foreach end $ends {
      set name [get_full_name [get_property $end endpoint]]
      set slack [get_property $end slack]
      if {![string is double -strict $slack]} {
        fail "hold slack '$slack' at $name in scene $scene"
      }
      if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
        dict set slacks $name $slack
      }
    }
  }

  set values {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if {![dict exists $slacks $name]} {
      fail "no hold slack at $name in scenes $hold_scenes"
    }
    lappend values [dict get $slacks $name]
  }
  set sorted [lsort -real $values]
  set figures {}
  foreach {label p} {median 50 p10 10 p90 90} {
    lappend figures "$label=[format %.1f [percentile $sorted $p]]"
  }
  lappend figures "min=[format %.1f [lindex $sorted 0]]" "max=[format %.1f [lindex $sorted end]]"
  puts "PADDING class=$class endpoints=[llength $pins] cells=[dict get $class_cells $class] [join $figures]"
}
puts "PADDING PASS"
