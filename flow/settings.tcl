# LEVEL
# The make line names the level, l2p or its four-bank derivative l2p_b4, which is also the top module.
if {![info exists ::env(FLOW_LEVEL)] || $::env(FLOW_LEVEL) ni {l2p l2p_b4}} {
  error "settings: FLOW_LEVEL names neither l2p nor l2p_b4"
}
set level $::env(FLOW_LEVEL)

# COMMON
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set thread_count 8
set site asap7sc7p5t
set vt_flavours {L SL R}
set signal_layers M2-M7
set clock_layers M4-M7

# Only the LVT and SLVT flavours are placed. RVT is read for the clock gate of the RTL and the port driver.
set dont_use_cells {*DFFHQx4* *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R}

# FLOORPLAN
set utilization 0.57
# Frozen outline: the cores of 241.11 um and 176.58 um a side that the netlists at RTL freeze gave at 57%. Sized
# from the mended RTL's netlist instead, they grew to 241.16 x 241.38 um and 176.63 x 176.85 um.
set core_rows [dict get {l2p 893 l2p_b4 654} $level]
set core_sites [dict get {l2p 4465 l2p_b4 3270} $level]
set core_margin 2.16
set column_channel 6.0
set pair_channel 6.0
set narrow_channel 14.0
set window_root_rows 10
set pin_margin 2.0
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5 M7}
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set macro_row_halo 2.0
set macro_step_y 0.048
# Stacked macros stand two M4 pitches apart. Abutted, the lowest pin of the upper macro lies 48 nm from the lower
# macro's M4 obstruction, which the rules treat as wide metal and keep 72 nm away.
set macro_stack_gap 0.096
# At eight banks the south band's two slice groups keep their tag stacks one pin channel apart, and the clock
# window between the groups is closed to placement. At four banks the ring would leave a center too small for the
# cells, so the one group spans the band and the free width between its tag stacks opens to placement up to
# their top.
set south_open_middle [dict get {l2p 0 l2p_b4 1} $level]
# Macros of the level by kind, as master and count.
set planned_macros [dict get {
  l2p {map {fakeram7_256x34 16} tag {fakeram7_128x64 8} data {fakeregfile_128x64 8}
       count {fakeregfile_64x64 8} victim {fakeram_256x64 2}}
  l2p_b4 {map {fakeram7_256x34 8} tag {fakeram7_128x64 4} data {fakeregfile_128x64 4}
          count {fakeregfile_128x64 4} victim {fakeram_256x64 2}}
} $level]

# SCAN
set scan_chains 24
set scan_balance 0.10
set scan_enable_buffer BUFx4_ASAP7_75t_L

# POWER GRID
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
# M5 straps at half the platform's pitch: the drop is set at row ends beside macros, between M5 straps.
set m5_pitch 2.7
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
set macro_m5_width 0.12
set macro_m5_pitch 2.16
set macro_m5_offset 1.0
# M7 at 5.4 um, one strap a rail over every M6 pitch. At 10.8 um the south band's macro current ran up to 5 um
# along M6 to reach M7.
set m7_width 0.544
set m7_spacing 2.156
set m7_pitch 5.4
set m7_offset 5.0
# M8 is held to 2 um wide and 1 um apart by the rules, so it doubles in count instead. M9 widens about the same
# centres, which keeps the bump feed points on the straps.
set m8_width 1.5
set m8_spacing 1.0
set m8_pitch 5.0
set m8_offset 2.0
set m9_width 2.2
set m9_spacing 1.0
set m9_pitch 10.0
set m9_offset 2.0
# The default via arrays from M6 up break the deck's cut spacing (V6 wants 45 nm), hence these cut pitches.
set cut_pitch_m6_m7 {0.34 0.08}
set cut_pitch_m8_m9 0.114

# PLACEMENT
# A density target under the planned 0.7 and a routability aim under full capacity spread the update crossbar,
# whose center overflowed M2 to M6 after the tree and hold repair.
set place_density 0.60
set routability_target 0.80
set place_seed 1
set setup_margin 50
set improve_effort 2

# SPARE CELLS
# Islands of spare cells go in after global placement, so that a later functional change can be made in metal
# alone. A region is found by its instance names, optionally only below a fraction of the core's height, or by the
# flip-flops on its ports, and its islands stand where its logic is densest. Regions are placed in this order, so
# the center takes its places first. The center is X1, X2 and the configuration alone: with the lanes in it, their
# pin registers at the die's edges drew half of its islands away from the decode and drain logic.
set spare_regions [dict get {
  l2p {
    center {islands 52 names {u_req_xbar.* u_rsp_xbar.* u_cfg.*}}
    lanes {islands 8 names {u_host_lane.* u_rel_lane.*}}
    south {islands 16 names {u_update.g_bitmap_bank* u_update.g_count_bank*} below 0.5}
    seg_in {islands 3 names {u_update.u_seg_in.*}}
    seg_out {islands 3 names {u_update.u_seg_out.*}}
    host {islands 2 ports {host_*}}
    rel {islands 2 ports {rel_*}}
  }
  l2p_b4 {}
} $level]
# Cells of one island by kind, as master and count. The delay cell is an HB cell, which dont_use_cells bars from
# repair, so only a hand-made change will ever use it. It gives about 29 ps at FF where BUFx2 gives 11.
set spare_island_cells {
  nand2 {NAND2x1_ASAP7_75t_L 2}
  nor2 {NOR2x1_ASAP7_75t_L 2}
  inv {INVx1_ASAP7_75t_L 2}
  ao22 {AO22x1_ASAP7_75t_L 1}
  oa22 {OA22x2_ASAP7_75t_L 1}
  xor2 {XOR2x1_ASAP7_75t_L 1}
  buf2 {BUFx2_ASAP7_75t_L 1}
  buf4 {BUFx4_ASAP7_75t_L 1}
  delay {HB4xp67_ASAP7_75t_L 1}
  flop {SDFHx1_ASAP7_75t_L 2}
}
set spare_tie_cell TIELOx1_ASAP7_75t_L
# Neither the limits nor the kit's Liberty set a fanout bar, so this bound is ours. One tie serves an island.
set spare_tie_fanout 32
# Islands keep a pin channel's width from macros and blockages, out of the rows where the macros' pin wires fan
# out. With the rows' own 2 um, R16's first layout left one gcell edge above the south band one track over after
# the global route's repair.
set spare_clearance 6.0
set spare_island_spacing 1.0

# EARLY IR
# The kit gives M8 and M9 no resistance. Sign-off takes 0.4 ohm a square (0.01 kohm/um at the 0.04 um rule width).
set mesh_resistance 0.01
set bump_pitch 40.0
set bump_pad 16.0
set macro_power_w 0.002
# Cells drew 25 mW in the workload on the R9 layout, against 183 mW from the timer on its placement.
set cell_activity_scale 0.13
set south_band_ir_budget_pct 1.5

# CLOCK TREE
set corner_libraries {slow SS fast FF}
set macro_clock_pins {clk rclk wclk}
set clock_wire_layer M5
# SLVT clock buffers took the tree's insertion at SS from about 317 to 257 ps on R12's placement. At the leaves
# they cost more than they gain: on R13 the 1,321 SLVT buffers that drive registers drew 3.8 mW of the clock's
# 12.5 mW in sign-off's workload. The leaves are LVT and sized by their load, and the upper levels stay SLVT.
set clock_buffer BUFx12f_ASAP7_75t_SL
set clock_sink_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# A clock gate with at most leaf_gate_registers registers drives them itself, in the first cell of
# leaf_gate_cells whose count covers them.
set leaf_gate_registers 24
set leaf_gate_cells {12 ICGx4_ASAP7_75t_SL 24 ICGx5_ASAP7_75t_SL}
# With LVT leaves and a bound of 20 ps the builder held back 41 ps for routing and split the registers into 2,866
# small clusters. A bound of 30 ps gave 1,710 clusters, 16% less clock power at SS and 2.3 ps less insertion, with
# the port registers' spread unchanged at 19 ps (both judged after the tree on R13's placement). The macro tree
# keeps its own bound, which sets the macros' lead.
set clock_max_skew 30
set macro_clock_max_skew 20
set macro_clock_slew 40
set macro_root_delay_cell BUFx2_ASAP7_75t_L
set macro_lead_limit 28
# The lead grew by 9 to 16 ps from the tree to the extracted layout in R14, D1, R18 and D2, so the plan's 30 ps
# there is about 20 ps at the tree.
set macro_lead_target 20
set macro_delay_cells {HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_setup_margin 20
set hold_margin 5

# GLOBAL ROUTE
# The horizontal layers keep the platform's reserve of a quarter. Each slice pair sends its 836 macro pins up out
# of the south band through 22.7 um on M3 (in the channel), M5 and M7, where about 860 tracks are left beside
# the straps. M5 and M7 therefore keep all their tracks and M3 gives up a tenth (implementation plan, section
# Routing capacity).
set place_adjustments {M2 0.25 M3 0.10 M4 0.25 M5 0.0 M6 0.25 M7 0.0}
# The router keeps 0.22 on the horizontal layers. With a quarter there, R13's global route left four gcell edges
# in the core one track over, each with free tracks beside it. M6 keeps a tenth. It is the only horizontal layer
# over the macros and has no cell pins to reach there. At 0.22 the global route left gcell edges one track over
# above a bitmap bank's data file, with free tracks beside them, at both levels (bank 3 at l2p, bank 1 at l2p_b4
# by its pin edge).
set route_adjustments {M2 0.22 M3 0.10 M4 0.22 M5 0.0 M6 0.10 M7 0.0}
set route_setup_margin 10
set macro_pin_keepout 0.06

# DETAILED ROUTE
set route_bottom_layer M2
set route_top_layer M7
set route_seed 1

# FINISH
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# ECO
set eco_rounds 3
# Release 1.0 left +31.7 ps of setup at sign-off, and the flow reads within 2 ps of it.
set eco_setup_margin 35
set eco_hold_margin 3
set eco_route_seconds 900
