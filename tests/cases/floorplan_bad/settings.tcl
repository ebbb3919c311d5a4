# Deliberately bad settings for check-floorplan-bad: a fixed outline that the die and the
# utilization miss, pins on the north edge, supply pins on TopMetal2 and a
# spare island for the lanes that the floorplan lacks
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
set spare_islands {stream - lanes g_lane*}
set spare_groups 1
set spare_group {sg13g2_nand2_1 2 sg13g2_dfrbp_1 1}
set spare_tie_loads 8
