source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

set timing_corners $corner_libraries
source [file join [file dirname [info script]] libraries.tcl]
read_db $results/placed.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
source $::env(LAYOUT_HOOKS)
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

# CLOCK GATES AS LEAVES
# The builder gave every clock gate a subtree of two or three levels, which in R12 clocked the gates about 130 ps
# ahead of their registers and set the depth of the whole tree. A gate with few registers now drives them itself:
# it is sized by their count, moved to their centre, and marked as a leaf, so that the tree ends at it. Larger
# gates keep their subtrees.
set leaf_gates {}
set leaf_gate_sinks 0
set subtree_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set registers {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend registers [$iterm getInst]
    }
  }
  set count [llength $registers]
  if {$count == 0 || $count > $leaf_gate_registers} {
    incr subtree_gates
    continue
  }
  foreach {most cell} $leaf_gate_cells {
    if {$count <= $most} {
      break
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $cell]
  set x 0
  set y 0
  foreach register $registers {
    incr x [[$register getBBox] xMin]
    incr y [[$register getBBox] yMin]
  }
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  lappend leaf_gates [$inst getName]
  incr leaf_gate_sinks $count
}
detailed_placement
set_leaf_gates [get_cells $leaf_gates]
set report [open $reports/cts_leaf_gates.rpt w]
puts $report "leaf gates [llength $leaf_gates] with $leaf_gate_sinks registers, gates with a subtree $subtree_gates"
close $report

# CLOCK TREE
# The skew bound leaves the port registers within the sign-off window around their mean arrival.
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -sink_clustering_buffer $clock_sink_buffers \
  -max_skew $clock_max_skew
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
clock_tree_synthesis -clk_nets [$macro_net getName] -buf_list $clock_buffer -max_skew $macro_clock_max_skew \
  -max_slew $macro_clock_slew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING WITH THE TREE
# The port budgets now count from the registers' mean arrival, so the constraints are read again with the tree
# built, in both modes.
source [file join [file dirname [info script]] modes.tcl]
estimate_parasitics -placement

# SCAN ORDER BY CLOCK LEAF
# The chains were stitched by location before the tree stood, so most hops joined two branches of the tree,
# often behind different clock gates, and the clock-to-output delay alone could not cover their skew at FF. In R11
# such hops took 12,053 of the 14,642 hold cells. Each chain keeps its flip-flops and its ports and is stitched
# again leaf by leaf, with the leaves in bins of arrival at FF from late to early, so that no hop between leaves
# captures more than one bin later than it launches. Within a bin the order is by nearest neighbour, which keeps
# the chains short.
proc is_scan_flop {inst} {
  return [regexp {^SDF[HL]x[0-9]_} [[$inst getMaster] getName]]
}

# The flip-flop or port that drives a scan input, through the buffers that repair put on the way. Each buffer
# passed is added to scan_path_buffers.
proc scan_source {iterm} {
  global scan_path_buffers
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [lindex [$net getBTerms] 0]
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    if {[is_scan_flop $driver]} {
      return $driver
    }
    if {[llength [$driver getITerms]] > 4 || [$driver findITerm A] eq "NULL"} {
      error "cts: scan input of [[$iterm getInst] getName] is driven by [$driver getName], no buffer"
    }
    lappend scan_path_buffers $driver
    set net [[$driver findITerm A] getNet]
  }
  error "cts: scan input of [[$iterm getInst] getName] has no driver"
}

proc distance {a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  return [expr {abs([$box_a xMin] - [$box_b xMin]) + abs([$box_a yMin] - [$box_b yMin])}]
}

set dbu [$block getDbUnitsPerMicron]
set scan_order_bin 4.0
set scan_path_buffers {}
set next [dict create]
set scan_flop_count 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flop_count
    dict set next [scan_source [$inst findITerm SI]] $inst
  }
}

set scan_report [open $reports/cts_scan_order.rpt w]
set hops_before 0
set hops_after 0
set length_before 0
set length_after 0
set ordered_count 0
for {set k 0} {[set scan_in [$block findBTerm "scan_in\[$k\]"]] ne "NULL"} {incr k} {
  set chain {}
  set node $scan_in
  while {[dict exists $next $node]} {
    set node [dict get $next $node]
    lappend chain $node
  }
  set head_net [[[lindex $chain 0] findITerm SI] getNet]

  # Leaves and their arrival
  set leaves [dict create]
  foreach inst $chain {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set bins [dict create]
  dict for {leaf members} $leaves {
    set arrival [clock_arrival [get_pins "[[lindex $members 0] getName]/CLK"] fast]
    dict lappend bins [expr {int(floor($arrival / $scan_order_bin))}] $leaf
  }

  # Bins of arrival from late to early, and within a bin leaves and flip-flops by nearest neighbour
  set order {}
  set previous [lindex $chain 0]
  foreach bin [lsort -integer -decreasing [dict keys $bins]] {
    set left {}
    foreach leaf [dict get $bins $bin] {
      lappend left {*}[dict get $leaves $leaf]
    }
    while {[llength $left] > 0} {
      set leaf_net [[$previous findITerm CLK] getNet]
      set best -1
      set best_distance inf
      for {set i 0} {$i < [llength $left]} {incr i} {
        set candidate [lindex $left $i]
        set d [distance $previous $candidate]
        # A flip-flop on the leaf of the one before comes first, so that each leaf is left once.
        if {[[$candidate findITerm CLK] getNet] eq $leaf_net} {
          set d [expr {$d - 1e9}]
        }
        if {$d < $best_distance} {
          set best $i
          set best_distance $d
        }
      }
      set previous [lindex $left $best]
      lappend order $previous
      set left [lreplace $left $best $best]
    }
  }

  # Hops and length, before and after
  foreach {list_name hops_name length_name} {chain hops_before length_before order hops_after length_after} {
    set items [set $list_name]
    for {set i 1} {$i < [llength $items]} {incr i} {
      set a [lindex $items [expr {$i - 1}]]
      set b [lindex $items $i]
      if {[[$a findITerm CLK] getNet] ne [[$b findITerm CLK] getNet]} {
        incr $hops_name
      }
      incr $length_name [distance $a $b]
    }
  }

  # Stitching again
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  set out_buffer NULL
  foreach iterm [[$scan_out getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_buffer [$iterm getInst]
    }
  }
  if {$out_buffer eq "NULL" || [$out_buffer findITerm A] eq "NULL"} {
    error "cts: scan_out\[$k\] is not driven by a buffer"
  }
  set previous_net $head_net
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
  }
  [$out_buffer findITerm A] disconnect
  [$out_buffer findITerm A] connect $previous_net
  incr ordered_count [llength $order]
  puts $scan_report [format "chain %2d  %5d flip-flops  %4d leaves" $k [llength $order] [dict size $leaves]]
}
if {$ordered_count != $scan_flop_count} {
  error "cts: $ordered_count scan flip-flops on chains, $scan_flop_count in the design"
}

# Buffers that fed only scan inputs now drive nothing. A chain of them goes from its end.
set removed 0
set scan_path_buffers [lsort -unique $scan_path_buffers]
set changed 1
while {$changed} {
  set changed 0
  set kept {}
  foreach inst $scan_path_buffers {
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getBTerms]] == 0 && [llength [$output getITerms]] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set changed 1
    } else {
      lappend kept $inst
    }
  }
  set scan_path_buffers $kept
}
puts $scan_report "hops between leaves before $hops_before, after $hops_after"
puts $scan_report [format "chain length before %.0f um, after %.0f um" [expr {double($length_before) / $dbu}] \
  [expr {double($length_after) / $dbu}]]
puts $scan_report "buffers removed $removed"
close $scan_report
estimate_parasitics -placement

# MACRO LEAD
# The lead of the macro tree follows where the legaliser puts its root buffers, and on the same settings it came
# out 43 ps at SS with them 60 um from the clock pin and 70 ps with them at the pin. Buffers go in ahead of the
# macro root, one at a time, until the lead at SS is within macro_lead_limit. The limit sits under the plan's
# 30 ps, since the lead grew by about 10 ps from this stage to the extracted layout.
proc macro_lead {corner} {
  global macro_pins
  set times {}
  foreach iterm $macro_pins {
    lappend times [clock_arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] $corner]
  }
  return [expr {[mean_clock_arrival clk $corner] - [tcl::mathop::+ {*}$times] / [llength $times]}]
}
set lead_report [open $reports/cts_macro_lead.rpt w]
set lead_buffers 0
set lead [macro_lead slow]
puts $lead_report [format "lead at SS %.1f ps, at FF %.1f ps, before" $lead [macro_lead fast]]

# The lead after the tree moves by up to 25 ps between placements, and one buffer ahead of the macro root is a
# step of about 27 ps. The delay cell ahead of the root is therefore the one of macro_delay_cells whose lead at SS
# comes nearest macro_lead_target, from delay cells that slow the macro tree to SLVT buffers that speed it.
set best_cell [[$delay_buffer getMaster] getName]
set best_lead $lead
foreach cell $macro_delay_cells {
  $delay_buffer swapMaster [[ord::get_db] findMaster $cell]
  estimate_parasitics -placement
  set trial [macro_lead slow]
  puts $lead_report [format "delay cell %s, lead at SS %.1f ps" $cell $trial]
  if {abs($trial - $macro_lead_target) < abs($best_lead - $macro_lead_target)} {
    set best_cell $cell
    set best_lead $trial
  }
}
$delay_buffer swapMaster [[ord::get_db] findMaster $best_cell]
estimate_parasitics -placement
set lead [macro_lead slow]
puts $lead_report [format "lead at SS %.1f ps, at FF %.1f ps, with %s" $lead [macro_lead fast] $best_cell]

while {$lead > $macro_lead_limit} {
  if {$lead_buffers == 8} {
    error "cts: macro lead still $lead ps at SS after $lead_buffers buffers"
  }
  set lead_net [odb::dbNet_create $block clknet_macro_lead_$lead_buffers]
  $lead_net setSigType CLOCK
  set lead_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_root_delay_cell] clkbuf_macro_lead_$lead_buffers]
  $lead_buffer setLocation [[$macro_root getBBox] xMin] [[$macro_root getBBox] yMin]
  $lead_buffer setPlacementStatus PLACED
  set root_input [$macro_root findITerm A]
  [$lead_buffer findITerm A] connect [$root_input getNet]
  $root_input disconnect
  $root_input connect $lead_net
  [$lead_buffer findITerm Y] connect $lead_net
  incr lead_buffers
  estimate_parasitics -placement
  set lead [macro_lead slow]
}
puts $lead_report [format "lead at SS %.1f ps, at FF %.1f ps, after %d buffers" $lead [macro_lead fast] $lead_buffers]
close $lead_report
global_connect
detailed_placement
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

# MACRO PATHS BEFORE REPAIR
# Setup into and out of the macros at SS and hold into them at FF, before any repair, bound the lead that the
# macro tree may take.
set macro_cells [get_cells -filter "ref_name =~ fake*"]
set macro_inputs [get_pins -of_objects $macro_cells -filter "direction == input && !is_clock"]
set macro_report $reports/cts_macro_paths.rpt
report_checks -path_delay max -scenes slow -to $macro_inputs -format end -digits 1 > $macro_report
report_checks -path_delay max -scenes slow -from $macro_cells -format end -digits 1 >> $macro_report
report_checks -path_delay min -scenes fast -to $macro_inputs -format end -digits 1 >> $macro_report

# REPAIR
# Setup at SS and hold at FF, each corner's worst deciding. Every macro input carries a 50 ps hold check from
# its typical model, and the hold margin covers what routing may still change.
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
set cells_before [llength [$block getInsts]]
set area_before [rsz::design_area]
# Only ends that miss the margin get cells. Padding of ends that already met it took 1,711 of the 1,762 hold cells
# of R13's first global route.
repair_hold $hold_margin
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
