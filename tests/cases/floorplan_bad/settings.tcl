# Deliberately bad settings for check-floorplan-bad: a fixed outline that the die and the
# utilization miss, pins on the north edge and supply pins on TopMetal2
set utilization 0.54
set cell_area 220000
set outline_fixed 1
set die_size {1784.16 926.10}
set channel 100.0
set strip_height 120.96
set halo 10.08
set pin_edge north
set pin_half east
set signal_layers {Metal1 Metal5}
set supply_pin_layer TopMetal2
set scan_chains {0 clk 1 ring_clk}
