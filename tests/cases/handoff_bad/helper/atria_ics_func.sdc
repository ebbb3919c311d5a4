# atria_ics in func as the committed constraints read it, with the mode from the environment and the sign-off helper
set mode $::env(SIGNOFF_MODE)
create_clock -name clk -period 8.695 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 3.5 [get_ports me_valid]
