source [file join [file dirname [info script]] .. flow settings.tcl]
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc box_of {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {min($ax2, $bx2) - max($ax1, $bx1) > 0.001 && min($ay2, $by2) - max($ay1, $by1) > 0.001}]
}

proc inside {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 >= $bx1 - 0.001 && $ay1 >= $by1 - 0.001 && $ax2 <= $bx2 + 0.001 && $ay2 <= $by2 + 0.001}]
}

set die [box_of [$block getDieArea]]
set core [box_of [$block getCoreArea]]
lassign $die dx1 dy1 dx2 dy2
lassign $core cx1 cy1 cx2 cy2
set core_width [expr {$cx2 - $cx1}]
set core_height [expr {$cy2 - $cy1}]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# OUTLINE AND UTILIZATION
# The starting utilization is that of the synthesized netlist, with each flip-flop counted as its scan twin and
# each macro by its LEF footprint, over the core that the placed design has.
set die_aspect [expr {($dx2 - $dx1) / ($dy2 - $dy1)}]
result outline_square [expr {$die_aspect >= 1 / 1.1 && $die_aspect <= 1.1 && abs($core_width / $core_height - 1) < 0.01}] \
  [format "core %.2f x %.2f um, die aspect %.3f" $core_width $core_height $die_aspect]

# The outline is frozen. Its die area must lie within the level's locked goal, which full sign-off alone judges.
set limits_file [open $::env(CHECK_LIMITS)]
set limits_text [read $limits_file]
close $limits_file
set die_area [expr {($dx2 - $dx1) * ($dy2 - $dy1)}]
if {[regexp {figure = "die_area_um2"\s+min = ([0-9.]+)\s+max = ([0-9.]+)} $limits_text -> area_min area_max]} {
  result outline_frozen [expr {$die_area >= $area_min && $die_area <= $area_max}] \
    [format "die %.2f x %.2f um, %.1f um2, goal %s to %s" [expr {$dx2 - $dx1}] [expr {$dy2 - $dy1}] $die_area $area_min $area_max]
} else {
  result outline_frozen 0 "no die_area_um2 goal with min and max in $::env(CHECK_LIMITS)"
}

set db [ord::get_db]
set start_area 0.0
set netlist [open $::env(CHECK_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+([A-Za-z][A-Za-z0-9_]*)\s+\S+\s+\($} $line -> cell] || $cell in {module wire input output}} {
    continue
  }
  regsub {^DFF([HL])QNx([0-9])_} $cell {SDF\1x\2_} cell
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    result netlist_cells 0 "cell $cell of the synthesized netlist has no LEF"
    continue
  }
  set start_area [expr {$start_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
close $netlist
set start_utilization [expr {100 * $start_area / ($core_width * $core_height)}]
result utilization_setting [expr {abs($utilization - 0.57) < 1e-9}] "flow setting $utilization"
result starting_utilization [expr {abs($start_utilization - 57.0) <= 0.5}] [format "%.2f %% of the core" $start_utilization]

set placed_area 0.0
foreach inst [concat $cells $macros] {
  set placed_area [expr {$placed_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
}
puts [format "INFO placed utilization %.2f %% (cells, taps and macros)" [expr {100 * $placed_area / ($core_width * $core_height)}]]

# MACROS BY KIND
# Each macro is known by its place in the hierarchy and must have the planned master, and each kind the planned
# count of the level.
set kind_patterns {
  map    {g_map_bank\[[0-9]+\]\.u_map_bank\.g_half\[[0-9]\]\.u_sram\.u_macro$}
  tag    {g_bitmap_bank\[[0-9]+\]\.u_bitmap_bank\.u_tag\.u_macro$}
  data   {g_bitmap_bank\[[0-9]+\]\.u_bitmap_bank\.u_data\.u_macro$}
  count  {g_count_bank\[[0-9]+\]\.u_count_bank\.u_counts\.g_[0-9]+_words\.u_macro$}
  victim {u_victim\.u_(low|high)\.u_macro$}
}
set kind_counts [dict map {kind pattern} $kind_patterns {expr 0}]
set misfits {}
foreach inst $macros {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  set found ""
  dict for {kind pattern} $kind_patterns {
    if {[regexp $pattern $name]} {
      set found $kind
      break
    }
  }
  if {$found eq ""} {
    lappend misfits "$name ($master, no kind)"
  } elseif {$master ne [lindex [dict get $planned_macros $found] 0]} {
    lappend misfits "$name ($master for $found)"
  } else {
    dict incr kind_counts $found
  }
}
set planned_total 0
set count_text {}
dict for {kind plan} $planned_macros {
  lassign $plan master count
  incr planned_total $count
  lappend count_text "[dict get $kind_counts $kind] of $count $kind $master"
  if {[dict get $kind_counts $kind] != $count} {
    lappend misfits "$kind: [dict get $kind_counts $kind] of $count"
  }
}
set detail "[llength $macros] macros, planned $planned_total: [join $count_text {, }]"
if {[llength $misfits]} {
  append detail "; [join [lrange $misfits 0 3] {, }]"
}
result macro_kinds [expr {[llength $misfits] == 0 && [llength $macros] == $planned_total}] $detail

# KEEP-OUTS
# Every gap under 14 um between two macros, or between a macro and the core's edge, has a hard placement
# blockage over it, no row and no cell.
set macro_boxes [lmap inst $macros {box_of [$inst getBBox]}]
set gaps {}
foreach a $macro_boxes {
  lassign $a ax1 ay1 ax2 ay2
  foreach b $macro_boxes {
    lassign $b bx1 by1 bx2 by2
    if {$bx1 >= $ax2 && $bx1 - $ax2 > 0.001 && $bx1 - $ax2 < $narrow_channel && min($ay2, $by2) - max($ay1, $by1) > 0.001} {
      lappend gaps [list $ax2 [expr {max($ay1, $by1)}] $bx1 [expr {min($ay2, $by2)}]]
    }
    if {$by1 >= $ay2 && $by1 - $ay2 > 0.001 && $by1 - $ay2 < $narrow_channel && min($ax2, $bx2) - max($ax1, $bx1) > 0.001} {
      lappend gaps [list [expr {max($ax1, $bx1)}] $ay2 [expr {min($ax2, $bx2)}] $by1]
    }
  }
  foreach {gap box} [list [expr {$ax1 - $cx1}] [list $cx1 $ay1 $ax1 $ay2] [expr {$cx2 - $ax2}] [list $ax2 $ay1 $cx2 $ay2] \
                          [expr {$ay1 - $cy1}] [list $ax1 $cy1 $ax2 $ay1] [expr {$cy2 - $ay2}] [list $ax1 $ay2 $ax2 $cy2]] {
    if {$gap > 0.001 && $gap < $narrow_channel} {
      lappend gaps $box
    }
  }
}
set hard_blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend hard_blockages [box_of [$blockage getBBox]]
  }
}
set uncovered 0
set occupied 0
foreach gap $gaps {
  set covered 0
  foreach blockage $hard_blockages {
    if {[inside $gap $blockage]} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    incr uncovered
  }
}
foreach inst $cells {
  set cell_box [box_of [$inst getBBox]]
  foreach gap $gaps {
    if {[overlaps $cell_box $gap]} {
      incr occupied
      break
    }
  }
}
set short_rows 0
set rows_in_gaps 0
foreach row [$block getRows] {
  set row_box [box_of [$row getBBox]]
  if {[lindex $row_box 2] - [lindex $row_box 0] < $narrow_channel} {
    incr short_rows
  }
  foreach gap $gaps {
    if {[overlaps $row_box $gap]} {
      incr rows_in_gaps
      break
    }
  }
}
result keepout_blockages [expr {$uncovered == 0}] "[llength $gaps] narrow gaps, $uncovered without a hard blockage"
result keepout_cells [expr {$occupied == 0}] "$occupied cells in narrow gaps"
result keepout_rows [expr {$rows_in_gaps == 0 && $short_rows == 0}] "$rows_in_gaps rows in narrow gaps, $short_rows rows under $narrow_channel um"

# PIN SIDES
# Host west, relocation east, segment streams north, clock, reset and scan south, each on a free stretch of its
# edge, not in front of a macro that stands at that edge of the core.
set wrong_side {}
set in_front {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -regexp -- $name {
    {^host_} {set side west}
    {^rel_} {set side east}
    {^seg_} {set side north}
    {^(clk|rst_n|scan_)} {set side south}
    default {set side none}
  }
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      lassign [box_of $pin_box] px1 py1 px2 py2
      set found [expr {abs($px1 - $dx1) < 0.001 ? "west" : abs($px2 - $dx2) < 0.001 ? "east" :
                       abs($py2 - $dy2) < 0.001 ? "north" : abs($py1 - $dy1) < 0.001 ? "south" : "inside"}]
      if {$found ne $side} {
        lappend wrong_side "$name ($found)"
      }
      foreach box $macro_boxes {
        lassign $box mx1 my1 mx2 my2
        set px [expr {($px1 + $px2) / 2}]
        set py [expr {($py1 + $py2) / 2}]
        if {($found eq "west" && $mx1 - $cx1 < 1 && $py > $my1 && $py < $my2)
            || ($found eq "east" && $cx2 - $mx2 < 1 && $py > $my1 && $py < $my2)
            || ($found eq "north" && $cy2 - $my2 < 1 && $px > $mx1 && $px < $mx2)
            || ($found eq "south" && $my1 - $cy1 < 1 && $px > $mx1 && $px < $mx2)} {
          lappend in_front $name
        }
      }
    }
  }
}
result pin_sides [expr {[llength $wrong_side] == 0}] "[llength $wrong_side] pins off their edge [lrange $wrong_side 0 4]"
result pin_windows [expr {[llength $in_front] == 0}] "[llength $in_front] pins in front of a macro [lrange $in_front 0 4]"

# MACRO ORIENTATION
# No macro is turned by 90 degrees, its signal pins are on M4 and on one side edge, and that edge faces a
# channel or the center, never another macro or the core's edge.
set turned {}
set pin_layers {}
set blocked {}
foreach inst $macros {
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MY}} {
    lappend turned "$name [$inst getOrient]"
  }
  lassign [box_of [$inst getBBox]] mx1 my1 mx2 my2
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [[$geometry getTechLayer] getName]
        if {$layer ne "M4"} {
          dict set pin_layers $layer 1
        }
      }
    }
    lassign [box_of [$iterm getBBox]] ix1 iy1 ix2 iy2
    lappend pin_x [expr {($ix1 + $ix2) / 2}]
  }
  set left [expr {[tcl::mathfunc::max {*}$pin_x] < ($mx1 + $mx2) / 2}]
  set right [expr {[tcl::mathfunc::min {*}$pin_x] > ($mx1 + $mx2) / 2}]
  if {!$left && !$right} {
    lappend blocked "$name (pins on both halves)"
    continue
  }
  set face [expr {$left ? [list [expr {$mx1 - 1.0}] $my1 $mx1 $my2] : [list $mx2 $my1 [expr {$mx2 + 1.0}] $my2]}]
  if {![inside $face $core]} {
    lappend blocked "$name (faces the core's edge)"
  }
  foreach other $macro_boxes {
    if {[overlaps $face $other]} {
      lappend blocked "$name (faces a macro)"
      break
    }
  }
}
result macro_rotation [expr {[llength $turned] == 0}] "[llength $macros] macros, [llength $turned] not R0 or MY [lrange $turned 0 3]"
result macro_pin_layer [expr {[dict size $pin_layers] == 0}] "signal pins off M4: [dict keys $pin_layers]"
result macro_pins_face [expr {[llength $blocked] == 0}] "[llength $blocked] macros whose pins face no channel [lrange $blocked 0 3]"

# SCAN CHAINS
# Each chain is traced from scan_in[k] through SI and QN to scan_out[k]. Buffers and inverters that repair put on
# the way count as wire.
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)[x0-9]} [[$inst getMaster] getName]]
}

# The pins and ports that a net reaches through repeaters, each pin with the count of inverters on its way.
proc leaves {net} {
  set pins {}
  set ports {}
  set pending [list $net 0]
  while {[llength $pending]} {
    set pending [lassign $pending net inversions]
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {[is_repeater $inst] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet] [expr {$inversions + [string match INV* [[$inst getMaster] getName]]}]
      } else {
        lappend pins [list $iterm $inversions]
      }
    }
  }
  return [list $pins $ports]
}

set scan_flops {}
foreach inst $cells {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set lengths {}
set broken {}
for {set k 0} {[$block findBTerm "scan_in\[$k\]"] ne "NULL"} {incr k} {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set length 0
  set ports {}
  while {$net ne "NULL"} {
    lassign [leaves $net] pins ports
    set next {}
    foreach pin $pins {
      set iterm [lindex $pin 0]
      if {[[$iterm getMTerm] getName] eq "SI" && [dict exists $scan_flops [[$iterm getInst] getName]]} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] != 1} {
      if {[llength $next] > 1} {
        lappend broken "chain $k forks after $length flip-flops"
      }
      break
    }
    set flop [lindex $next 0]
    if {[dict get $scan_flops [$flop getName]]} {
      lappend broken "chain $k meets [$flop getName] twice"
      break
    }
    dict set scan_flops [$flop getName] 1
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {"scan_out\[$k\]" ni $ports} {
    lappend broken "chain $k ends away from scan_out\[$k\] after $length flip-flops"
  }
  lappend lengths $length
}
set unchained 0
dict for {name chained} $scan_flops {
  if {!$chained} {
    incr unchained
  }
}
set shortest [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}]
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
result scan_chain_count [expr {[llength $lengths] == $scan_chains && [llength $broken] == 0}] \
  "[llength $lengths] chains of $scan_chains [lrange $broken 0 2]"
result scan_coverage [expr {$unchained == 0 && [dict size $scan_flops] > 0}] \
  "[dict size $scan_flops] scan flip-flops, $unchained on no chain"
result scan_balance [expr {$shortest > 0 && $longest <= (1 + $scan_balance) * $shortest}] \
  "shortest $shortest, longest $longest"

# Every scan enable pin, of flip-flops and clock gates alike, hangs on scan_en through repeaters only, with an
# even count of inverters.
set enable_pins 0
set reached {}
lassign [leaves [[$block findBTerm scan_en] getNet]] pins ports
foreach pin $pins {
  lassign $pin iterm inversions
  if {$inversions % 2 == 0} {
    dict set reached [[$iterm getInst] getName] 1
  }
}
set stray 0
foreach inst $cells {
  if {[$inst findITerm SE] eq "NULL"} {
    continue
  }
  incr enable_pins
  if {![dict exists $reached [$inst getName]]} {
    incr stray
  }
}
result scan_enable [expr {$stray == 0 && $enable_pins > 0}] "$enable_pins scan enable pins, $stray not fed from scan_en through repeaters"

# ROUTING LAYERS
# Signals on M1 to M7: the flow's layer settings, the ports, and any signal wire already drawn.
set tech [$db getTech]
set top_signal [[$tech findLayer M7] getRoutingLevel]
set settings_ok 1
foreach range [list $signal_layers $clock_layers] {
  lassign [split $range -] low high
  if {[[$tech findLayer $high] getRoutingLevel] > $top_signal} {
    set settings_ok 0
  }
}
set high_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      if {[[$pin_box getTechLayer] getRoutingLevel] > $top_signal && [$bterm getSigType] ni {POWER GROUND}} {
        incr high_pins
      }
    }
  }
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [[$net getWire] getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_signal} {
      incr high_wires
      break
    }
  }
}
result routing_layers [expr {$settings_ok && $high_pins == 0 && $high_wires == 0}] \
  "settings $signal_layers and $clock_layers, $high_pins signal pins and $high_wires signal nets above M7"

# SPARE CELLS
# Spare instances are known by their names, spare_REGION_ISLAND_KIND_N. Each region of the settings has its count
# of islands, each island the planned cells and a tie cell. Every gate input and every flip-flop's data input is
# on a tie net, gates, ties and tie nets are dont_touch, and the flip-flops are free and hang on the clk port's net.
set islands [dict create]
set strays {}
foreach inst $cells {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  if {![regexp {^spare_(.+)_([0-9]{2})_([a-z0-9]+)_([0-9]+)$} [$inst getName] -> region island kind n]} {
    lappend strays [$inst getName]
    continue
  }
  dict lappend islands "$region $island" $kind $inst
}
set planned_islands 0
dict for {region query} $spare_regions {
  incr planned_islands [dict get $query islands]
}
set wrong_islands {}
set wiring {}
set clock_net [[$block findBTerm clk] getNet]
dict for {key members} $islands {
  lassign $key region island
  set kinds [dict create]
  foreach {kind inst} $members {
    dict incr kinds $kind
  }
  set content_ok [expr {[dict exists $kinds tie] && [dict size $kinds] == [dict size $spare_island_cells] + 1}]
  dict for {kind plan} $spare_island_cells {
    if {![dict exists $kinds $kind] || [dict get $kinds $kind] != [lindex $plan 1]} {
      set content_ok 0
    }
  }
  if {!$content_ok || ![dict exists $spare_regions $region] || $island >= [dict get $spare_regions $region islands]} {
    lappend wrong_islands "$region $island ($kinds)"
  }
  foreach {kind inst} $members {
    set master_name [[$inst getMaster] getName]
    if {$kind ne "tie" && $master_name ne [lindex [dict get $spare_island_cells $kind] 0]} {
      lappend wiring "[$inst getName] is $master_name"
    }
    if {[$inst isDoNotTouch] != ($kind ne "flop")} {
      lappend wiring "[$inst getName] dont_touch [$inst isDoNotTouch]"
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$kind eq "tie" || ![$iterm isInputSignal] && $pin ne "CLK" || $pin in {SI SE}} {
        continue
      }
      if {$pin eq "CLK"} {
        if {$net ne $clock_net} {
          lappend wiring "[$inst getName]/CLK off the clk net"
        }
        continue
      }
      set tied 0
      if {$net ne "NULL" && [$net isDoNotTouch]} {
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
            set tied 1
          }
        }
      }
      if {!$tied} {
        lappend wiring "[$inst getName]/$pin not on a dont_touch tie net"
      }
    }
  }
}
set islands_ok [expr {[dict size $islands] == $planned_islands && [llength $wrong_islands] == 0 && [llength $strays] == 0}]
result spare_islands $islands_ok "[dict size $islands] islands of $planned_islands planned,\
  [llength $wrong_islands] with other cells, [llength $strays] stray names [lrange [concat $wrong_islands $strays] 0 2]"
result spare_wiring [expr {[llength $wiring] == 0}] "[llength $wiring] faults in spare wiring [lrange $wiring 0 3]"

# THRESHOLD FLAVOURS
set slvt 0
set logic 0
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr logic
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {$logic ? 100.0 * $slvt / $logic : 100.0}]
result slvt_share [expr {$share <= 25.0}] [format "%d of %d cells SLVT (%.1f %%)" $slvt $logic $share]

puts [expr {$failures ? "CHECK FAIL: $failures checks failed" : "CHECK PASS"}]
