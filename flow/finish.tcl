source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

set timing_corners $corner_libraries
source [file join [file dirname [info script]] libraries.tcl]
read_db $results/routed.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
source $platform_dir/setRC.tcl

# FILL
# Every row is filled, as the kit's deck wants, and the new cells join the supplies.
filler_placement $fill_cells
global_connect
check_placement -verbose

# MESH RESISTANCE
# The platform gives M8 and M9 no resistance, which stops the drop and timing reports on a grid that has straps
# there. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# OUTPUTS
# The database and DEF are written before extraction, which drops the router's patches. The netlist keeps scan
# and macros and leaves out fill and taps.
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $results/final.v

# FINAL REPORTS
# Setup at SS and hold at FF, in the functional mode as sign-off reads it, with the scan enable held at 0.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_worst_slack -max -digits 1 > $reports/final_slack.rpt
report_tns -digits 1 >> $reports/final_slack.rpt
report_worst_slack -min -digits 1 >> $reports/final_slack.rpt
report_tns -min -digits 1 >> $reports/final_slack.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -format full -digits 1 > $reports/final_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full -digits 1 > $reports/final_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_clock_skew > $reports/final_clock.rpt
report_clock_latency >> $reports/final_clock.rpt
report_design_area > $reports/final_area.rpt
detailed_route -check_only -output_drc $reports/final_drc.rpt -verbose 1
set violations 0
set drc [open $reports/final_drc.rpt]
while {[gets $drc line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $drc
set report [open $reports/final_drc_count.rpt w]
puts $report "router violations $violations"
close $report
