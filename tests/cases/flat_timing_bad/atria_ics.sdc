# The top's constraints with a setup uncertainty on clk longer than its
# period, and a hold uncertainty on clk that no path meets
source constraints/atria_ics.sdc
set_clock_uncertainty -setup 9.0 [get_clocks clk]
set_clock_uncertainty -hold 9.0 [get_clocks clk]
