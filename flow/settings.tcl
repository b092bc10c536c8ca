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
set core_margin 2.16
set column_channel 6.0
set pair_channel 6.0
set narrow_channel 14.0
set pin_margin 2.0
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5 M7}
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set macro_row_halo 2.0
set macro_step_y 0.048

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
set m7_width 0.544
set m7_spacing 4.856
set m7_pitch 10.8
set m7_offset 5.0
set mesh_width 1.6
set mesh_spacing 1.6
set mesh_offset 2.0
set m8_pitch 10.0
set m9_pitch 10.0
# The default via arrays from M6 up break the deck's cut spacing (V6 wants 45 nm), hence these cut pitches.
set cut_pitch_m6_m7 {0.34 0.08}
set cut_pitch_m8_m9 0.114

# PLACEMENT
set place_density 0.70
set place_seed 1
set setup_margin 50
set improve_effort 2

# EARLY IR
# The kit gives M8 and M9 no resistance. Sign-off takes 0.4 ohm a square (0.01 kohm/um at the 0.04 um rule width).
set mesh_resistance 0.01
set bump_pitch 40.0
set bump_pad 16.0
set macro_power_w 0.002
set south_band_ir_budget_pct 1.5
