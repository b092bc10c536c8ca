# Scan shift mode of l2p. Times in ps, loads in fF.

# CLOCK
# The tester shifts at 200 MHz.
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM and register-file models have a typical view only, so their delays carry 10%.
set typical_only [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# BOUNDARY
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# SCAN, SOUTH
# The tester launches scan_en and scan_in and strobes scan_out 2 ns from the clock edge, which leaves 3 ns inside
# for the pad routes and the scan_en buffer tree. scan_en is timed like data here, since it changes between shift
# and capture.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 2000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
# The functional ports keep the budgets of the functional mode in ps, which the shift cycle covers many times.
set host_inputs [get_ports {host_req_valid host_req_data[*] host_rsp_ready}]
set host_outputs [get_ports {host_req_ready host_rsp_valid host_rsp_data[*]}]
set_input_delay {*}$outside -max 365 $host_inputs
set_input_delay {*}$outside -min 0 $host_inputs
set_output_delay {*}$outside -max 410 $host_outputs
set_output_delay {*}$outside -min 0 $host_outputs

set rel_inputs [get_ports {rel_req_valid rel_req_data[*] rel_rsp_ready}]
set rel_outputs [get_ports {rel_req_ready rel_rsp_valid rel_rsp_data[*]}]
set_input_delay {*}$outside -max 590 $rel_inputs
set_input_delay {*}$outside -min 0 $rel_inputs
set_output_delay {*}$outside -max 590 $rel_outputs
set_output_delay {*}$outside -min 0 $rel_outputs

set seg_inputs [get_ports {seg_in_tvalid seg_in_tdata[*] seg_in_tlast seg_out_tready}]
set seg_outputs [get_ports {seg_in_tready seg_out_tvalid seg_out_tdata[*] seg_out_tlast}]
set_input_delay {*}$outside -max 455 $seg_inputs
set_input_delay {*}$outside -min 0 $seg_inputs
set_output_delay {*}$outside -max 455 $seg_outputs
set_output_delay {*}$outside -min 0 $seg_outputs

set_input_delay {*}$outside -max 455 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
