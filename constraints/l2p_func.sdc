# Functional mode of l2p. Times in ps, loads in fF.

# CLOCK
create_clock -name clk -period 909 [get_ports clk]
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

# TEST
# Scan shift is off in this mode, so flip-flops load their functional data and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# BOUNDARY
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# HOST PORT, WEST
# The host interface launches and captures at its own registers after about 365 ps of logic and wire on the way in
# and 410 ps on the way out, which leaves 517 and 472 ps inside the block after uncertainty.
set host_inputs [get_ports {host_req_valid host_req_data[*] host_rsp_ready}]
set host_outputs [get_ports {host_req_ready host_rsp_valid host_rsp_data[*]}]
set_input_delay {*}$outside -max 365 $host_inputs
set_input_delay {*}$outside -min 0 $host_inputs
set_output_delay {*}$outside -max 410 $host_outputs
set_output_delay {*}$outside -min 0 $host_outputs

# RELOCATION PORT, EAST
# The relocation engine drives and samples this port from unregistered arbitration logic beyond the flash channels,
# so 590 ps of each cycle are spent outside and 909 - 590 - 27 = 292 ps remain inside, at each end. The request
# and response registers sit at the pins, and rel_rsp_ready reaches the response register's load enable through
# one mux level within these 292 ps.
set rel_inputs [get_ports {rel_req_valid rel_req_data[*] rel_rsp_ready}]
set rel_outputs [get_ports {rel_req_ready rel_rsp_valid rel_rsp_data[*]}]
set_input_delay {*}$outside -max 590 $rel_inputs
set_input_delay {*}$outside -min 0 $rel_inputs
set_output_delay {*}$outside -max 590 $rel_outputs
set_output_delay {*}$outside -min 0 $rel_outputs

# SEGMENT STREAMS, NORTH
# The DRAM-side DMA takes half the cycle on each stream, 455 ps, which leaves 427 ps inside, enough for
# seg_out_tready to reach the output register's load enable through its mux.
set seg_inputs [get_ports {seg_in_tvalid seg_in_tdata[*] seg_in_tlast seg_out_tready}]
set seg_outputs [get_ports {seg_in_tready seg_out_tvalid seg_out_tdata[*] seg_out_tlast}]
set_input_delay {*}$outside -max 455 $seg_inputs
set_input_delay {*}$outside -min 0 $seg_inputs
set_output_delay {*}$outside -max 455 $seg_outputs
set_output_delay {*}$outside -min 0 $seg_outputs

# RESET, SOUTH
# rst_n comes from a register of the controller's reset sequencer and enters the first reset stage directly.
# Half the cycle is given to the route from there.
set_input_delay {*}$outside -max 455 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# SCAN, SOUTH
# The scan ports carry nothing in this mode but stay timed, with half the cycle outside, so that their hold
# checks remain. scan_in reaches only scan inputs of flip-flops, scan_out comes from the last flip-flop of a chain.
set_input_delay {*}$outside -max 455 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 455 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
