# solve_part floorplan and scan settings, read by the flow and by scripts/check_floorplan.py

# Outline, fixed at RTL freeze (specification and plan, "Outline at RTL
# freeze"): the cell area is the routed partition's, fill excluded, of the
# last run on the earlier outline (259,394 um2)
set utilization 0.54
set cell_area 259400
set outline_fixed 1
set die_size {1784.16 926.10}

# Banks and the regions between them
# The column channel takes the width that brings the die to 1.6:1
set channel 195.0
set strip_height 120.96
set halo 10.08

# Pins and layers
set pin_edge south
set pin_half east
set signal_layers {Metal1 Metal5}
set supply_pin_layer TopMetal1

# Scan chains: index and clock port
set scan_chains {0 clk 1 ring_clk}

# Placement
# Spare islands for metal-only fixes: island name and the first level of the
# instance names of the logic it serves, "-" standing for the level's own
# cells. The stream island serves the port, the ring and the level's own cells.
set spare_islands {stream port stream ring stream - lanes g_lane* bank g_bank*}
set spare_groups 4
set spare_group {sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_1 2 sg13g2_buf_1 1 sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_dfrbp_1 1}
set spare_tie_loads 8

# Clock tree
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 250
set cts_buffers {sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set sram_clock_lead 1

# Timing repair
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
# Hold repair after global routing takes a minute a buffer, so the tree stage
# repairs with the larger margin and global routing only mends what is left
set setup_margin 0.1
set hold_margin 0.15
set route_hold_margin 0.05
# Extraction read nets through the column channel up to 50% heavier than the
# global-route estimate, and a path 0.48 ns slower, so global routing repairs
# setup, slew and capacitance with wide margins
set route_setup_margin 0.45
set electrical_margin 60
set max_wire_length 0
# Sign-off holds clock pins to 150 ps at the typical corner. The estimate
# gave 0.165 ns at slow to a clock pin behind a bank that extraction read at
# 210 ps typical, while every other pin estimated below 0.09 ns.
set clock_pin_slew 0.12

# Routing
# About 270 nets cross the near bank row through the column channel,
# where only Metal2 and Metal4 run upright, so both keep nearly all their
# tracks instead of the usual 0.65 and 0.15 derating.
set route_layers {Metal2 Metal5}
set route_adjustments {Metal2 0.1 Metal3 0.5 Metal4 0.05 Metal5 0.15}
set antenna_margin 20
set antenna_rounds 3
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
