source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

source [file join [file dirname [info script]] libraries.tcl]
read_db $results/stitched.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# PORT BUFFERS
# Sign-off wants a cell of our own at each port that switches.
buffer_ports

# REPAIR
# Slew, load and fanout first, which buffers the scan enable tree, then setup at the slow corner. The first setup
# repair aims past zero, because legalisation and the annealing take some of it back. A second repair after them
# mends what they moved.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# LEGAL PLACEMENT
detailed_placement
improve_placement -effort $improve_effort
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/place_detail_slack.rpt
report_tns -digits 1 >> $reports/place_detail_slack.rpt
report_worst_slack -min -digits 1 >> $reports/place_detail_slack.rpt
report_checks -path_delay max -group_path_count 20 -format full -digits 1 > $reports/place_detail_paths.rpt
report_failing_paths -format tsv -max_count 200 -file $reports/place_detail_failing.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_detail_electrical.rpt
report_design_area > $reports/place_detail_area.rpt

write_db $results/placed.odb
write_def $results/placed.def
write_verilog -remove_cells [list $tap_cell] $results/placed.v
