source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] .. flow libraries.tcl]
read_def $work/final.def
set block [ord::get_db_block]

# ROUTER CHECKS
# The router's checker on the whole spliced layout, and a trace of the wiring for opens.
detailed_route -check_only -output_drc $work/final_drc.rpt -verbose 1
set violations 0
set drc [open $work/final_drc.rpt]
while {[gets $drc line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $drc
# Faults of the base's own wiring are not the change's, so only those on changed nets count.
with_output_to_variable wiring_text {check_wiring -verbose}

# Every changed net with more than one pin carries wire.
set list [open $work/changed_nets.txt]
set changed_names [split [string trim [read $list]] \n]
close $list
set changed_set [dict create]
foreach name $changed_names {
  dict set changed_set $name 1
}
set wiring_faults 0
foreach line [split $wiring_text \n] {
  if {[regexp {^(Loop|Open|Dead end|Joint)\S*\s+(\S+)} $line -> kind net_name] && [dict exists $changed_set $net_name]} {
    incr wiring_faults
    puts $line
  }
}
set unrouted {}
foreach name $changed_names {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}

# CLOCK SPACING
# The scratch route saw the clock nets as special wires and kept only the LEF's spacing to them. Their non-default
# rules ask for more, so each changed wire is measured against the wires of every net with such a rule.
proc wire_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        continue
      }
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "ROUTING"} {
          lappend boxes [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
      }
    } else {
      lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $boxes
}

set rule_boxes {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    continue
  }
  foreach box [wire_boxes $net] {
    set layer_rule [$rule getLayerRule [[ord::get_db_tech] findLayer [lindex $box 0]]]
    if {$layer_rule ne "NULL"} {
      lappend rule_boxes [list [$net getName] [$layer_rule getSpacing] {*}$box]
    }
  }
}
set close_pairs {}
foreach name $changed_names {
  foreach box [wire_boxes [$block findNet $name]] {
    lassign $box layer x1 y1 x2 y2
    foreach rule_box $rule_boxes {
      lassign $rule_box clock_net spacing clock_layer a1 b1 a2 b2
      if {$clock_layer ne $layer} {
        continue
      }
      set dx [expr {max(0, $a1 - $x2, $x1 - $a2)}]
      set dy [expr {max(0, $b1 - $y2, $y1 - $b2)}]
      if {hypot($dx, $dy) < $spacing} {
        lappend close_pairs "$name $clock_net $layer"
      }
    }
  }
}
set close_pairs [lsort -unique $close_pairs]

# NETLIST
# Fill and taps are left out, as the flow's own netlist does.
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $work/final.v

set report [open $work/finish.rpt w]
puts $report "checker violations on the final DEF $violations"
puts $report "wiring faults $wiring_faults"
puts $report "changed nets unrouted [llength $unrouted]"
puts $report "changed nets within a clock rule's spacing [llength $close_pairs]"
foreach pair $close_pairs {
  puts $report "  $pair"
}
close $report
if {$violations > 0 || $wiring_faults > 0 || [llength $unrouted] > 0 || [llength $close_pairs] > 0} {
  puts "ECO-FINISH FAIL $violations router violations, $wiring_faults wiring faults, [llength $unrouted] unrouted,\
    [llength $close_pairs] too close to clock wires"
  exit 1
}
puts "ECO-FINISH PASS no router violation, no wiring fault"
