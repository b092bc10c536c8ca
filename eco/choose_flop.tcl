set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
set_thread_count 4

proc fail {message} {
  puts "FAIL choose_flop: $message"
  exit 1
}

# ROUTED BASE
set timing_corners $corner_libraries
source $flow_dir/libraries.tcl
read_db $::env(ECO_BASE_DB)
set ::clock_tree_built 1
source $flow_dir/modes.tcl
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
set block [ord::get_db_block]

proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    fail "no rising clock arrival at [get_full_name $pin] ($corner)"
  }
  return [expr {($early + $late) / 2}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# NEIGHBOURS OF THE NEW REGISTER
# MAP_ERRORS is set from X2's response stage and read into X1's drain result. The mean arrival at FF of those
# registers, and their middle, are what the spare flip-flop is measured against.
set neighbours {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_req_xbar\.(drain_result|drain_status|drain_state|config_register)\\?\[} $name] ||
      [regexp {^u_rsp_xbar\..*tag_valid} $name] || [regexp {^u_cfg\..*\$_DFF} $name]} {
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
      lappend neighbours $inst
    }
  }
}
if {[llength $neighbours] < 4} {
  fail "found [llength $neighbours] neighbour registers"
}
set total 0.0
set x 0.0
set y 0.0
foreach inst $neighbours {
  set total [expr {$total + [clock_arrival [get_pins [$inst getName]/CLK] fast]}]
  lassign [center $inst] cx cy
  set x [expr {$x + $cx}]
  set y [expr {$y + $cy}]
}
set count [llength $neighbours]
set target [expr {$total / $count}]
set x [expr {$x / $count}]
set y [expr {$y / $count}]
puts [format "neighbours %d registers, mean arrival at FF %.1f ps, middle (%.1f, %.1f) um" $count $target $x $y]

# SPARE FLIP-FLOPS OF THE CENTER
# A picosecond of arrival counts as much as five microns of distance.
set best ""
set best_score 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_center_\d+_flop_\d+$} [$inst getName]]} {
    continue
  }
  set arrival [clock_arrival [get_pins [$inst getName]/CLK] fast]
  lassign [center $inst] cx cy
  set distance [expr {abs($cx - $x) + abs($cy - $y)}]
  set score [expr {abs($arrival - $target) + $distance / 5.0}]
  puts [format "candidate %-32s arrival %6.1f ps  distance %6.1f um  score %6.1f" [$inst getName] $arrival $distance $score]
  if {$best eq "" || $score < $best_score} {
    set best [$inst getName]
    set best_score $score
  }
}
if {$best eq ""} {
  fail "no spare flip-flop in the center"
}
set file [open $::env(ECO_FLOP) w]
puts $file $best
close $file
puts "CHOSEN $best"
