# A hand-off SDC that still leans on a helper file and its variable, for scripts/check_handoff_sdc.tcl to reject.
set_units -time ps -capacitance fF
create_clock -name clk -period 909 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
source constraints/port_budgets.tcl
set_input_delay {*}$outside -max 365 [get_ports {host_req_valid}]
