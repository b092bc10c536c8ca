source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

set timing_corners $corner_libraries
source [file join [file dirname [info script]] libraries.tcl]
read_db $results/placed.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# CLOCK WIRES
# The platform prices clock wire at about 51 ohm/um, while the tree is routed on M5 and up at about 19.
set_wire_rc -clock -layer $clock_wire_layer

# MACRO CLOCK PINS OFF THE TREE
# The tree builder would give the macros a tree of their own, clocked far from the registers around them. Their
# clock pins come off the clock net here and join the register tree once it stands.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $macro_clock_pins && [$iterm getNet] ne "NULL"} {
      lappend macro_pins $iterm
      $iterm disconnect
    }
  }
}

# CLOCK TREE
# The skew bound leaves the port registers within the sign-off window around their mean arrival.
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -max_skew $clock_max_skew
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $reports/cts_tree.rpt

# Arrival of the rising clock edge at a pin, midway between early and late, at one corner.
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "cts: no rising clock arrival at [get_full_name $pin] ($corner)"
  }
  return [expr {($early + $late) / 2}]
}

# MACRO TREE
# The macros hang on the clock net at the root of the register tree, through a buffer of their own and a tree
# that the builder balances among the macros alone. Its slew bound keeps it shallow. A lead taken from nets
# inside the register tree slowed the registers it shared them with.
set clock_net [[$block findBTerm clk] getNet]
set macro_net [odb::dbNet_create $block clknet_macro]
$macro_net setSigType CLOCK
foreach iterm $macro_pins {
  $iterm connect $macro_net
}
set root_x [[[$block findBTerm clk] getBBox] xMin]
set root_y [[$block getCoreArea] yMin]

# MACRO ROOT DELAY
# With the root buffer alone on the clock net the macros came out 54 ps ahead at SS in R9, and 65 ps on the
# extracted layout. A small buffer ahead of the root delays the whole macro tree, and its small input load keeps
# the register tree's root net fast.
set delay_net [odb::dbNet_create $block clknet_macro_delay]
$delay_net setSigType CLOCK
set delay_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_root_delay_cell] clkbuf_macro_delay]
$delay_buffer setLocation $root_x $root_y
$delay_buffer setPlacementStatus PLACED
[$delay_buffer findITerm A] connect $clock_net
[$delay_buffer findITerm Y] connect $delay_net

set macro_root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] clkbuf_macro_root]
$macro_root setLocation $root_x $root_y
$macro_root setPlacementStatus PLACED
[$macro_root findITerm A] connect $delay_net
[$macro_root findITerm Y] connect $macro_net
global_connect
detailed_placement
clock_tree_synthesis -clk_nets [$macro_net getName] -buf_list $clock_buffer -max_skew $clock_max_skew \
  -max_slew $macro_clock_slew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING WITH THE TREE
# The port budgets now count from the registers' mean arrival, so the SDC is read again with the tree built.
# The scan enable is left free here, unlike in the functional mode of sign-off, so that hold repair also sees
# the shift paths into the scan inputs.
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Latencies at both corners, of the port registers and of the macros against the mean of all registers.
proc report_latencies {file} {
  global macro_pins
  set data_inputs {}
  foreach port [all_inputs] {
    if {[get_name $port] ni {clk scan_en}} {
      lappend data_inputs $port
    }
  }
  set port_clock_pins {}
  foreach cell [concat [get_fanout -from $data_inputs -endpoints_only -only_cells] \
      [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
      lappend port_clock_pins $pin
    }
  }
  set macro_clock_pins [lmap iterm $macro_pins {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  set report [open $file w]
  puts $report [format "%-8s %-18s %8s %8s %8s %8s %6s" corner pins mean low high spread count]
  foreach corner {slow fast} {
    foreach {group pins} [list "port registers" $port_clock_pins "macros" $macro_clock_pins] {
      set times [lmap pin $pins {clock_arrival $pin $corner}]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      puts $report [format "%-8s %-18s %8.1f %8.1f %8.1f %8.1f %6d" $corner $group \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $low $high [expr {$high - $low}] [llength $times]]
    }
    puts $report [format "%-8s %-18s %8.1f" $corner "all registers" [mean_clock_arrival clk $corner]]
  }
  close $report
}
report_latencies $reports/cts_latency_tree.rpt

# REPAIR
# Setup at SS and hold at FF, each corner's worst deciding. Every macro input carries a 50 ps hold check from
# its typical model, and the hold margin covers what routing may still change.
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
set cells_before [llength [$block getInsts]]
set area_before [rsz::design_area]
repair_timing -hold -hold_margin $hold_margin
set hold_cells [expr {[llength [$block getInsts]] - $cells_before}]
set hold_area [expr {([rsz::design_area] - $area_before) * 1e12}]

# LEGAL PLACEMENT
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_latencies $reports/cts_latency.rpt
report_clock_latency > $reports/cts_insertion.rpt
report_clock_skew >> $reports/cts_insertion.rpt
report_clock_skew -hold >> $reports/cts_insertion.rpt
set report [open $reports/cts_hold_cells.rpt w]
puts $report [format "hold cells added %d, %.1f um2" $hold_cells $hold_area]
close $report
report_worst_slack -max -digits 1 > $reports/cts_slack.rpt
report_tns -digits 1 >> $reports/cts_slack.rpt
report_worst_slack -min -digits 1 >> $reports/cts_slack.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -format full -digits 1 > $reports/cts_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full -digits 1 > $reports/cts_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_design_area > $reports/cts_area.rpt

write_db $results/cts.odb
