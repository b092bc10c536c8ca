source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

source [file join [file dirname [info script]] libraries.tcl]
read_db $results/pdn.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
# Ports are placed already. The clock tree is still to come, so ports are timed against its estimated latency.
# The placer swells cells where the global routes crowd, against the capacity that global routing will have.
# -skip_io is left out, since it also turns off the timing and routability aims.
foreach {layer adjustment} $place_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_placement -timing_driven -virtual_cts -routability_driven -routability_target_rc_metric $routability_target -density $place_density -random_seed $place_seed

estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/place_global_slack.rpt
report_tns -digits 1 >> $reports/place_global_slack.rpt

write_db $results/global.odb
