source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

set timing_corners $corner_libraries
source [file join [file dirname [info script]] libraries.tcl]
read_db $results/route_detail.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
source $platform_dir/setRC.tcl
source $::env(ECO_HOOKS)
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $platform_dir/rcx_patterns.rules

# TIMING
# Setup at SS and hold at FF on extracted wires. Each round repairs, routes the touched nets again and extracts,
# and a round that loses is taken back.
extract_parasitics -for_timing
report_worst_slack -max -digits 1 > $reports/eco_slack_before.rpt
report_tns -digits 1 >> $reports/eco_slack_before.rpt
report_worst_slack -min -digits 1 >> $reports/eco_slack_before.rpt
report_tns -min -digits 1 >> $reports/eco_slack_before.rpt
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
repair_routed $eco_rounds $eco_setup_margin $eco_hold_margin $eco_route_seconds
set eco_cells [expr {[llength [$block getInsts]] - $cells_before}]

# REPORTS
extract_parasitics -for_timing
report_worst_slack -max -digits 1 > $reports/eco_slack.rpt
report_tns -digits 1 >> $reports/eco_slack.rpt
report_worst_slack -min -digits 1 >> $reports/eco_slack.rpt
report_tns -min -digits 1 >> $reports/eco_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
detailed_route -check_only -output_drc $reports/eco_drc.rpt -verbose 1
set violations 0
set drc [open $reports/eco_drc.rpt]
while {[gets $drc line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $drc
set report [open $reports/eco_run.rpt w]
puts $report "cells added $eco_cells"
puts $report "router violations $violations"
close $report

write_db $results/routed.odb
