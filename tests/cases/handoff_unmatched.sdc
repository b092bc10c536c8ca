# A hand-off SDC of SDC commands alone that names a port the block lacks and leaves the other inputs without a
# delay, for scripts/check_handoff_sdc.tcl to reject.
set_units -time ps -capacitance fF
create_clock -name clk -period 909 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_input_delay 365 -clock [get_clocks {clk}] -max [get_ports {host_req_address}]
