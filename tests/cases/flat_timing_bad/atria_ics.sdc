# The top's constraints with a setup uncertainty on clk longer than its period
source constraints/atria_ics.sdc
set_clock_uncertainty -setup 9.0 [get_clocks clk]
