source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

set timing_corners $corner_libraries
source [file join [file dirname [info script]] libraries.tcl]
read_db $results/cts.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
source $platform_dir/setRC.tcl
source $::env(LAYOUT_HOOKS)
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACRO PIN EDGES
# The macro pins are M4 squares of 24 nm at the macro's edge, with the macro's own M4 supply stripes 24 nm
# further in. Where the logic lies behind a macro, the router took its pins with an M4 to M5 via on the pin,
# whose M4 enclosure reached the supply stripes (669 markers in R8's first route, nearly all at the data register
# files of bitmap banks 1 and 3, whose read data go to the south window). An M5 obstruction along each macro's pin edge
# makes the router leave the pins on M4 into the channel.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[[ord::get_db] getTech] findLayer M5]
set keepout [expr {round($macro_pin_keepout * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [expr {[$box xMin] + $keepout}] [$box yMax]
  } elseif {[$inst getOrient] eq "MY"} {
    odb::dbObstruction_create $block $m5 [expr {[$box xMax] - $keepout}] [$box yMin] [$box xMax] [$box yMax]
  } else {
    error "route_global: [$inst getName] is turned [$inst getOrient]; its pins are on neither side edge"
  }
}

# CAPACITY
# Only M6 runs horizontally over the macros below the mesh, and the logic in the south window reaches the pin
# channels behind the two slices beside it over them or through the core margin beneath. M5 to M7 carry only
# straps at wide pitches and keep all their tracks, where the platform takes a quarter off every layer.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
global_route -congestion_report_file $reports/route_global_congestion_first.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/route_global_slack_first.rpt
report_tns -digits 1 >> $reports/route_global_slack_first.rpt
report_worst_slack -min -digits 1 >> $reports/route_global_slack_first.rpt

# REPAIR
# Setup at SS and hold at FF on the global routes, then the routes again for the nets that changed. A fresh
# global route after the repair overflowed two gcell edges in the update crossbar where the first was clean, so
# the repair runs inside an incremental session, which keeps the other routes.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
set cells_before [llength [$block getInsts]]
# Only ends that miss the margin get cells. Padding of ends that already met it took 1,711 of the 1,762 hold cells
# of R13's first global route.
repair_hold $hold_margin
set hold_cells [expr {[llength [$block getInsts]] - $cells_before}]
detailed_placement
check_placement -verbose
global_connect
file delete $reports/route_global_congestion.rpt
# R13's tree left four gcell edges one track over after the repair, with free tracks beside each, when the rounds
# ended early. The router takes all its rounds here.
set congestion_rounds 100
global_route -end_incremental -congestion_iterations $congestion_rounds \
  -congestion_report_file $reports/route_global_congestion.rpt

# OVERFLOW
# Each gcell edge over its capacity is a violation in the congestion report, which the router writes only when
# there is one. The stage stops on any.
set overflow 0
if {[file exists $reports/route_global_congestion.rpt]} {
  set congestion [open $reports/route_global_congestion.rpt]
  while {[gets $congestion line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr overflow
    }
  }
  close $congestion
}
if {$overflow > 0} {
  error "route_global: $overflow gcell edges over capacity, see route_global_congestion.rpt"
}

# ANTENNAS
# The kit's LEF carries no antenna rules and no diode cell, so this check can find nothing; it runs so that a
# changed LEF would show.
set antenna_count [check_antennas -report_file $reports/route_global_antenna.rpt]

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/route_global_slack.rpt
report_tns -digits 1 >> $reports/route_global_slack.rpt
report_worst_slack -min -digits 1 >> $reports/route_global_slack.rpt
report_tns -min -digits 1 >> $reports/route_global_slack.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -format full -digits 1 > $reports/route_global_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full -digits 1 > $reports/route_global_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_global_electrical.rpt
report_design_area > $reports/route_global_area.rpt
set report [open $reports/route_global_repair.rpt w]
puts $report "hold cells added $hold_cells"
puts $report "gcell edges over capacity $overflow"
puts $report "antenna violations $antenna_count"
close $report

write_db $results/route_global.odb
