# atria_ics in func with one input delay on a port the top does not have (me_status for me_state)
current_design atria_ics
create_clock -name clk -period 8.695000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
create_clock -name ring_clk -period 40.000000 [get_ports {ring_clk}]
set_propagated_clock [get_clocks {ring_clk}]
set_input_delay 3.500000 -clock [get_clocks {clk}] -max [get_ports {me_valid}]
set_input_delay 3.500000 -clock [get_clocks {clk}] -max [get_ports {me_status[0]}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {scan_mode}]
