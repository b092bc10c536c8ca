source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

set timing_corners $corner_libraries
source [file join [file dirname [info script]] libraries.tcl]
read_db $results/route_global.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
set start [clock seconds]
detailed_route -output_drc $reports/route_detail_drc.rpt -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer -or_seed $route_seed -verbose 1
set route_seconds [expr {[clock seconds] - $start}]
set violations 0
set drc [open $reports/route_detail_drc.rpt]
while {[gets $drc line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $drc

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_worst_slack -max -digits 1 > $reports/route_detail_slack.rpt
report_tns -digits 1 >> $reports/route_detail_slack.rpt
report_worst_slack -min -digits 1 >> $reports/route_detail_slack.rpt
report_tns -min -digits 1 >> $reports/route_detail_slack.rpt
set report [open $reports/route_detail_run.rpt w]
puts $report "detailed route $route_seconds s"
puts $report "violations $violations"
close $report

write_db $results/route_detail.odb
