source [file join [file dirname [info script]] .. flow settings.tcl]
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set reports $::env(CHECK_REPORTS)
set failures 0

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# A flow report line of the form "NAME VALUE", or an error when it is missing.
proc report_value {file pattern} {
  if {![file exists $file]} {
    error "missing $file"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line "^$pattern (\[-0-9.eE+\]+)\$" $text -> value]} {
    error "no line '$pattern' in $file"
  }
  return $value
}

# PLACEMENT
# Macros inside the core, placed and fixed, and every instance legal.
set core [$block getCoreArea]
set illegal {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] \
    && [$box yMax] <= [$core yMax]}]
  if {!$inside || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal [$inst getName]
  }
}
result macros_legal [expr {[llength $illegal] == 0}] "[llength $illegal] macros outside the core or not fixed"
set placement_ok [expr {![catch {check_placement} message]}]
result placement_legal $placement_ok [expr {$placement_ok ? "check_placement clean" : $message}]

# SUPPLIES
# Every supply pin of every instance on a supply net, and each rail one connected grid.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      incr unconnected
    }
  }
}
result supplies_connected [expr {$unconnected == 0}] "$unconnected supply pins off their rail"
foreach rail {VDD VSS} {
  set grid_ok [expr {![catch {check_power_grid -net $rail} message]}]
  result grid_$rail $grid_ok [expr {$grid_ok ? "check_power_grid clean" : $message}]
}

# ROUTING
# Every signal net with more than one pin carries wire.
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
result nets_routed [expr {[llength $unrouted] == 0}] \
  "[llength $unrouted] unrouted nets [lrange $unrouted 0 4]"
set violations [report_value $reports/final_drc_count.rpt "router violations"]
result router_drc [expr {$violations == 0}] "$violations markers from the router's checker"

# TIMING
# The flow's extracted slack after the ECO, setup at SS and hold at FF, in the functional mode.
set setup [report_value $reports/final_slack.rpt "worst slack max"]
set hold [report_value $reports/final_slack.rpt "worst slack min"]
result setup_slack [expr {$setup >= 0}] "worst setup slack $setup ps at SS"
result hold_slack [expr {$hold >= 0}] "worst hold slack $hold ps at FF"

if {$failures == 0} {
  puts "CHECK PASS"
} else {
  puts "CHECK FAIL: $failures items"
}
