source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count 4

# TRIAL GLOBAL ROUTE
# Routes a database from the clock-tree stage with the reserves given in TRIAL_ADJUSTMENTS and keeps the
# overflow, so that layouts and reserves can be compared on one footing. The pin-edge obstructions are those of
# the route stage.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_db $::env(TRIAL_DB)
set_routing_layers -signal $signal_layers -clock $clock_layers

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
  } else {
    odb::dbObstruction_create $block $m5 [expr {[$box xMax] - $keepout}] [$box yMin] [$box xMax] [$box yMax]
  }
}

foreach {layer adjustment} $::env(TRIAL_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(TRIAL_REPORT) -allow_congestion
