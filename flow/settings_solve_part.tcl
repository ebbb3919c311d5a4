# solve_part floorplan and scan settings, read by the flow and by scripts/check_floorplan.py

# Outline: the cell area is the plan's estimate until a measured figure replaces it
set utilization 0.54
set cell_area 220000
set outline_fixed 0

# Banks and the regions between them
set channel 100.0
set strip_height 120.96
set halo 10.08

# Pins and layers
set pin_edge south
set pin_half east
set signal_layers {Metal1 Metal5}
set supply_pin_layer TopMetal1

# Scan chains: index and clock port
set scan_chains {0 clk 1 ring_clk}
