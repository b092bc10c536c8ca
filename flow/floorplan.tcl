source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# LIBRARIES
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro_lef [lsort [glob $platform_dir/lef/fakeram*.lef $platform_dir/lef/fakeregfile*.lef]] {
  read_lef $macro_lef
}
source [file join [file dirname [info script]] libraries.tcl]

# DESIGN
read_verilog $::env(SYNTH_NETLIST)
link_design $level
read_sdc $::env(SDC_FILE)
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# OUTLINE
# The core was sized at RTL freeze to hold the cells with their scan twins and the macros' LEF footprints at the
# planned utilization. It is frozen since as rows and sites, and the starting utilization of the netlist at hand
# is only reported and checked.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> edge drive flavour]} {
    set master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [$db getLibs] {
  if {[set site_master [$lib findSite $site]] ne "NULL"} {
    break
  }
}
set row_height [microns [$site_master getHeight]]
set site_width [microns [$site_master getWidth]]
initialize_floorplan -rows $core_rows -sites $core_sites -core_space $core_margin -site $site
source $platform_dir/openRoad/make_tracks.tcl
align_tracks
set_routing_layers -signal $signal_layers -clock $clock_layers

set core [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]

# MACROS BY KIND
# Each macro is known by its master and its place in the hierarchy. One that fits no rule stops the floorplan.
set macro_rules {
  map    fakeram7_256x34    {g_map_bank\[([0-9]+)\]\.u_map_bank\.g_half\[([0-9])\]\.u_sram\.u_macro$}
  tag    fakeram7_128x64    {g_bitmap_bank\[([0-9]+)\]\.u_bitmap_bank\.u_tag\.u_macro$}
  data   fakeregfile_128x64 {g_bitmap_bank\[([0-9]+)\]\.u_bitmap_bank\.u_data\.u_macro$}
  count  fakeregfile_*      {g_count_bank\[([0-9]+)\]\.u_count_bank\.u_counts\.g_[0-9]+_words\.u_macro$}
  victim fakeram_256x64     {u_victim\.u_(low|high)\.u_macro$}
}
array set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set kind ""
  foreach {rule_kind rule_master pattern} $macro_rules {
    if {[regexp $pattern $name -> index half] && [string match $rule_master [$master getName]]} {
      set kind $rule_kind
      break
    }
  }
  switch $kind {
    map {set macros(map,$index,$half) $inst}
    tag - data - count {set macros($kind,$index) $inst}
    victim {set macros(victim,$index) $inst}
    default {error "floorplan: macro $name ([$master getName]) has no place in the floorplan"}
  }
}
set bank_count [llength [array names macros map,*,0]]
foreach kind {tag data count} {
  if {[llength [array names macros $kind,*]] != $bank_count} {
    error "floorplan: $bank_count map banks but [llength [array names macros $kind,*]] $kind macros"
  }
}
if {$bank_count % 4 != 0 || [llength [array names macros map,*,1]] != $bank_count
    || ![info exists macros(victim,low)] || ![info exists macros(victim,high)]} {
  error "floorplan: the bank ring needs a multiple of four map banks with two halves each and both victim macros"
}

proc macro_width {inst} {
  return [microns [[$inst getMaster] getWidth]]
}
proc macro_height {inst} {
  return [microns [[$inst getMaster] getHeight]]
}

# Places a macro with its lower left corner at x, y from the core's corner. place_macro lifts a macro onto the
# next step of the M4 tracks, so one in the upper half of the core is put one step lower instead, and stays in
# the core.
proc put {inst x y orientation} {
  global core_x core_y core_height macro_step_y
  set steps [expr {($core_y + $y) / $macro_step_y}]
  if {$y + [macro_height $inst] / 2 > $core_height / 2} {
    set y [expr {floor($steps + 1e-6) * $macro_step_y}]
  } else {
    set y [expr {ceil($steps - 1e-6) * $macro_step_y}]
  }
  place_macro -macro_name [$inst getName] -location [list [expr {$core_x + $x}] $y] -orientation $orientation
}

# BANK RING
# Macro pins lie on the left edge on M4. Macros that face east (towards the center or a channel on their right)
# are mirrored MY, those that face west stay R0. Nothing is turned by 90 degrees.
set quarter [expr {$bank_count / 4}]
set map_width [macro_width $macros(map,0,0)]
set map_height [macro_height $macros(map,0,0)]
set map_pitch [expr {$map_height + $macro_stack_gap}]

# West and east columns: the first and last quarter of the banks, half below and half above the port window.
set west_banks {}
set east_banks {}
for {set bank 0} {$bank < $quarter} {incr bank} {
  lappend west_banks $bank
  lappend east_banks [expr {$bank_count - $quarter + $bank}]
}
foreach {banks x orientation} [list $west_banks 0.0 MY $east_banks [expr {$core_width - $map_width}] R0] {
  set column {}
  foreach bank $banks {
    lappend column $macros(map,$bank,0) $macros(map,$bank,1)
  }
  set below [expr {[llength $column] / 2}]
  for {set i 0} {$i < $below} {incr i} {
    put [lindex $column $i] $x [expr {$i * $map_pitch}] $orientation
  }
  for {set i $below} {$i < [llength $column]} {incr i} {
    put [lindex $column $i] $x [expr {$core_height - ([llength $column] - $i) * $map_pitch}] $orientation
  }
}
set column_bottom_top [expr {$quarter * $map_pitch}]
set column_top_bottom [expr {$core_height - $quarter * $map_pitch}]
set band_left [expr {$map_width + $column_channel}]
set band_right [expr {$core_width - $map_width - $column_channel}]

# North band: the middle banks as face-to-face pairs of their halves, half of them from each end, and the victim
# pair in the middle with a port window on each side.
set north_y [expr {$core_height - $map_height}]
set pair_width [expr {2 * $map_width + $pair_channel}]
set north_banks {}
for {set bank $quarter} {$bank < $bank_count - $quarter} {incr bank} {
  lappend north_banks $bank
}
set left_count [expr {[llength $north_banks] / 2}]
for {set i 0} {$i < [llength $north_banks]} {incr i} {
  set bank [lindex $north_banks $i]
  if {$i < $left_count} {
    set x [expr {$band_left + $i * $pair_width}]
  } else {
    set x [expr {$band_right - ([llength $north_banks] - $i) * $pair_width}]
  }
  put $macros(map,$bank,0) $x $north_y MY
  put $macros(map,$bank,1) [expr {$x + $map_width + $pair_channel}] $north_y R0
}
set victim_width [macro_width $macros(victim,low)]
set victim_y [expr {$core_height - [macro_height $macros(victim,low)]}]
set victim_left [expr {$core_width / 2 - $pair_channel / 2 - $victim_width}]
set victim_right [expr {$core_width / 2 + $pair_channel / 2}]
put $macros(victim,low) $victim_left $victim_y MY
put $macros(victim,high) $victim_right $victim_y R0
set north_window_in [list [expr {$band_left + $left_count * $pair_width}] $victim_left]
set north_window_out [list [expr {$victim_right + $victim_width}] \
  [expr {$band_right - ([llength $north_banks] - $left_count) * $pair_width}]]

# South band: groups of four update slices, each two face-to-face slice pairs (data over count register file)
# around a pair of tag stacks (two tag macros each) that face each other. Half the groups start from each end, and
# the clock, reset and scan window lies between them. With an open middle, the one group spans the band and its
# tag stacks face the free width between them, which holds the window and opens to placement beside the stacks.
set slice_width [macro_width $macros(count,0)]
set count_height [macro_height $macros(count,0)]
set tag_width [macro_width $macros(tag,0)]
set tag_height [macro_height $macros(tag,0)]
set slice_pair_width [expr {2 * $slice_width + $pair_channel}]
set group_count [expr {$bank_count / 4}]
if {$south_open_middle} {
  if {$group_count != 1} {
    error "floorplan: an open middle in the south band needs one group of four slices, not $group_count"
  }
  set tag_channel [expr {$band_right - $band_left - 2 * $slice_pair_width - 2 * $tag_width}]
} else {
  set tag_channel $pair_channel
}
set tag_pair_width [expr {2 * $tag_width + $tag_channel}]
set group_width [expr {2 * $slice_pair_width + $tag_pair_width}]
set left_groups [expr {($group_count + 1) / 2}]
if {$group_count == 1} {
  set left_groups 0
}

proc put_slice {bank x orientation} {
  global macros count_height
  put $macros(count,$bank) $x 0.0 $orientation
  put $macros(data,$bank) $x $count_height $orientation
}

set tag_pockets {}
for {set group 0} {$group < $group_count} {incr group} {
  if {$group < $left_groups} {
    set x [expr {$band_left + $group * $group_width}]
  } else {
    set x [expr {$band_right - ($group_count - $group) * $group_width}]
  }
  set first [expr {4 * $group}]
  put_slice $first $x MY
  put_slice [expr {$first + 1}] [expr {$x + $slice_width + $pair_channel}] R0
  set x [expr {$x + $slice_pair_width}]
  if {$south_open_middle} {
    set middle [list [expr {$x + $tag_width}] [expr {$x + $tag_width + $tag_channel}]]
  }
  lappend tag_pockets [list $x [expr {$x + $tag_pair_width}]]
  put $macros(tag,$first) $x 0.0 MY
  put $macros(tag,[expr {$first + 1}]) $x [expr {$tag_height + $macro_stack_gap}] MY
  put $macros(tag,[expr {$first + 2}]) [expr {$x + $tag_width + $tag_channel}] 0.0 R0
  put $macros(tag,[expr {$first + 3}]) [expr {$x + $tag_width + $tag_channel}] [expr {$tag_height + $macro_stack_gap}] R0
  set x [expr {$x + $tag_pair_width}]
  put_slice [expr {$first + 2}] $x MY
  put_slice [expr {$first + 3}] [expr {$x + $slice_width + $pair_channel}] R0
}
if {$south_open_middle} {
  set south_window $middle
} elseif {$group_count == 1} {
  set south_window [list $band_left [expr {$band_right - $group_width}]]
} else {
  set south_window [list [expr {$band_left + $left_groups * $group_width}] \
    [expr {$band_right - ($group_count - $left_groups) * $group_width}]]
}

# KEEP-OUTS
# A gap under 14 um between two macros, or between a macro and the core's edge, gets no rows and no taps, and
# carries routing only under a hard placement blockage.
set macro_boxes {}
foreach key [lsort [array names macros]] {
  set box [$macros($key) getBBox]
  lappend macro_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set core_box [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
set channel_count 0
proc block_gap {gap x1 y1 x2 y2} {
  global narrow_channel channel_count
  if {$gap > 0.001 && $gap < $narrow_channel && $x2 - $x1 > 0.001 && $y2 - $y1 > 0.001} {
    create_blockage -region [list $x1 $y1 $x2 $y2]
    incr channel_count
  }
}
lassign $core_box cx1 cy1 cx2 cy2
foreach a $macro_boxes {
  lassign $a ax1 ay1 ax2 ay2
  foreach b $macro_boxes {
    lassign $b bx1 by1 bx2 by2
    if {$bx1 >= $ax2} {
      block_gap [expr {$bx1 - $ax2}] $ax2 [expr {max($ay1, $by1)}] $bx1 [expr {min($ay2, $by2)}]
    }
    if {$by1 >= $ay2} {
      block_gap [expr {$by1 - $ay2}] [expr {max($ax1, $bx1)}] $ay2 [expr {min($ax2, $bx2)}] $by1
    }
  }
  block_gap [expr {$ax1 - $cx1}] $cx1 $ay1 $ax1 $ay2
  block_gap [expr {$cx2 - $ax2}] $ax2 $ay1 $cx2 $ay2
  block_gap [expr {$ay1 - $cy1}] $ax1 $cy1 $ax2 $ay1
  block_gap [expr {$cy2 - $ay2}] $ax1 $ay2 $ax2 $cy2
}

# SOUTH WINDOW AND TAG POCKETS
# The window between the slice groups carries only the clock, reset and scan pins, and each group has a pocket
# above its tag stacks, which are lower than the slices. The slices beside them face away from them, so logic
# placed there reached their pins across the macros on M6, the only horizontal layer over a macro. Hard
# blockages up to the top of the band keep them empty, and that logic sits above the band, where the pin channels
# open. The tag stacks' own channel opens into the pocket, so their wires climb it on vertical layers. A few rows
# at the foot of the window stay, for the clock root and the port buffers: with none, the root stood 60 um from
# the clock pin and the registers' insertion delay rose by 37 ps.
set band_top 0.0
foreach key [array names macros data,*] {
  set band_top [expr {max($band_top, [microns [[$macros($key) getBBox] yMax]] - $core_y)}]
}
set tag_top [expr {2 * $tag_height + $macro_stack_gap}]
# An open middle keeps its foot open up to the top of the tag stacks, which face it, for their logic, the clock
# root and the port buffers. Above the stacks it is a pocket between two slices that face away, as in l2p. In the
# first global route of l2p_b4, logic there reached the data files' pins across the slices on M6 and overflowed
# four gcell edges at their pin edges.
set pockets {}
if {!$south_open_middle} {
  lappend pockets [list {*}$south_window [expr {$window_root_rows * $row_height}]]
}
foreach pocket $tag_pockets {
  lappend pockets [list {*}$pocket $tag_top]
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo -row_min_width $narrow_channel

# The row pieces in the pockets go, with their taps and end caps, since the detailed placer refuses fixed cells
# under a hard blockage. Each blockage then ends on the top of the last row removed, so that the row above stays
# whole.
proc inside {box limits} {
  lassign $limits x1 y1 x2 y2
  return [expr {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2}]
}
set pocket_rows 0
foreach pocket $pockets {
  lassign $pocket left right bottom
  set limits [list [expr {round(($core_x + $left) * $dbu)}] [expr {round(($core_y + $bottom) * $dbu)}] \
    [expr {round(($core_x + $right) * $dbu)}] [expr {round(($core_y + $band_top) * $dbu)}]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell && [inside [$inst getBBox] $limits]} {
      odb::dbInst_destroy $inst
    }
  }
  set rows 0
  set bottom_row [lindex $limits 3]
  set top_row [lindex $limits 1]
  foreach row [$block getRows] {
    if {[inside [$row getBBox] $limits]} {
      set bottom_row [expr {min($bottom_row, [[$row getBBox] yMin])}]
      set top_row [expr {max($top_row, [[$row getBBox] yMax])}]
      odb::dbRow_destroy $row
      incr rows
    }
  }
  if {$rows == 0} {
    error "floorplan: no row pieces in the pocket $left-$right um"
  }
  create_blockage -region [list [expr {$core_x + $left}] [microns $bottom_row] [expr {$core_x + $right}] [microns $top_row]]
  incr pocket_rows $rows
}

# PLACEABLE DENSITY
# The cells, with each flip-flop at the size of its scan twin, over the rows that are left for them.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}

# PORTS
# Host on the west and relocation on the east, each between its column's lower and upper banks; segment streams
# in the north windows beside the victim pair; clock, reset and scan in the south window.
set port_groups {host {} rel {} seg_in {} seg_out {} south {}}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  switch -regexp -- $name {
    {^host_} {dict lappend port_groups host $name}
    {^rel_} {dict lappend port_groups rel $name}
    {^seg_in_|^seg_out_tready$} {dict lappend port_groups seg_in $name}
    {^seg_out_|^seg_in_tready$} {dict lappend port_groups seg_out $name}
    {^(clk|rst_n|scan_en|scan_in|scan_out)} {dict lappend port_groups south $name}
    default {error "floorplan: port $name has no edge"}
  }
}

# A stretch of an edge, in core coordinates, less the pin margin at each end.
proc window {edge low high} {
  global pin_margin core_x core_y
  set offset [expr {$edge in {left right} ? $core_y : $core_x}]
  return "$edge:[expr {$offset + $low + $pin_margin}]-[expr {$offset + $high - $pin_margin}]"
}
set_io_pin_constraint -pin_names [dict get $port_groups host] -region [window left $column_bottom_top $column_top_bottom]
set_io_pin_constraint -pin_names [dict get $port_groups rel] -region [window right $column_bottom_top $column_top_bottom]
set_io_pin_constraint -pin_names [dict get $port_groups seg_in] -region [window top {*}$north_window_in]
set_io_pin_constraint -pin_names [dict get $port_groups seg_out] -region [window top {*}$north_window_out]
set_io_pin_constraint -pin_names [dict get $port_groups south] -region [window bottom {*}$south_window]
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers

# REPORT
set report [open $reports/floorplan.rpt w]
puts $report [format "cell area with scan twins  %10.1f um2" $cell_area]
puts $report [format "macro footprint            %10.1f um2 (%d macros)" $macro_area [llength $macro_boxes]]
puts $report [format "map banks                  %10d" $bank_count]
puts $report [format "core                       %10.3f x %.3f um" $core_width $core_height]
puts $report [format "die                        %10.3f x %.3f um" [microns [[$block getDieArea] dx]] [microns [[$block getDieArea] dy]]]
puts $report [format "utilization                %10.1f %%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "narrow channels blocked    %10d" $channel_count]
puts $report [format "north windows              %.2f-%.2f, %.2f-%.2f um" {*}$north_window_in {*}$north_window_out]
puts $report [format "south window               %.2f-%.2f um" {*}$south_window]
puts $report [format "band top, tag top          %.2f, %.2f um" $band_top $tag_top]
puts $report [format "pockets blocked            %10d, %d row pieces removed" [llength $pockets] $pocket_rows]
puts $report [format "placeable area             %10.1f um2" $row_area]
puts $report [format "placeable density          %10.1f %%" [expr {100 * $cell_area / $row_area}]]
close $report

write_db $results/floorplan.odb
