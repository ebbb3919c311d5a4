# Deliberately bad constraints for check-flow-bad: ring_clk is never created,
# so the ring flops are unconstrained, and one delay names a port that does not exist
create_clock -name clk -period 8.695 [get_ports clk]
set_input_delay -clock clk 1.0 [get_ports {rst_n sv_* rf_* ring_* scan_* no_such_port}]
set_output_delay -clock clk 1.0 [get_ports {rs_* ring_out scan_out*}]
