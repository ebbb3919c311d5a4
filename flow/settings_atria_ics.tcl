# atria_ics floorplan and scan settings, read by the flow and by scripts/check_floorplan.py

# Outline, fixed at RTL freeze (specification and plan, "Outline at RTL
# freeze"): two partitions and the channel side by side, two partitions and the
# band stacked. The floorplan stops if the partition's outline or the settings
# below give another die.
set outline_fixed 1
set die_size {3668.16 2305.80}
# The band is 120 rows high. At 88 rows the east end, where the engine's two
# SRAMs leave 57 um of its height free, did not route (28,193 overflow).
set band_height 453.6
set channel 99.84
set halo 10.08

# Top SRAMs stand this far in from the west and east edges, clear of the pins
set sram_inset 50.4

# Layers
set signal_layers {Metal1 Metal5}
set supply_pin_layer TopMetal2

# Scan chains through the level's own flops: index and clock port
set scan_chains {0 clk 1 clk 6 ring_clk}

# Partition chains that each chain passes through, in order: index, instance, partition chain
set scan_passes {2 u_part0 0 3 u_part1 0 4 u_part2 0 5 u_part3 0 6 u_part0 1 6 u_part1 1 6 u_part2 1 6 u_part3 1}

# Placement
# Spare islands for metal-only fixes: island name and the first level of the
# instance names of the logic it serves
set spare_islands {lookup u_lookup collect u_collect engine u_engine ring u_ring}
set spare_groups 3
set spare_group {sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_1 2 sg13g2_buf_1 1 sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_dfrbp_1 1}
set spare_tie_loads 8

# Clock tree
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 250
set cts_buffers {sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set sram_clock_lead 1
# The partitions' clock drivers stand this far into the band from their pins
set partition_clock_offset 20.16
# Skew counts over every flop and SRAM clock pin of both levels (0.8 ns).
# After the tree, early leaves and partition clock pins are delayed until
# every sink lies within this window below the latest, on the placement
# estimate, which leaves 0.2 ns for routing and extraction. A partition's
# view is written without a driver on its clock pin, so flat timing reads
# more inside it than the view gives. With a buffer of its own beside each
# pin that was 1.848 ns against the view's 1.706 ns, which sets the slew
# allowance.
set clock_balance_window 0.6
set clock_balance_slew_allowance 0.15

# Timing repair
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set setup_margin 0.1
set hold_margin 0.15
# Hold at the top missed by 0.135 ns at slow after extraction, on scan paths
# into the return registers, whose gated branch the estimate read short
set route_hold_margin 0.15
# Extraction read nets through the column channel up to 47% heavier than the
# global-route estimate, and a path 0.48 ns slower, so global routing repairs
# setup, slew and capacitance with wide margins
set route_setup_margin 0.3
set electrical_margin 40
# The model engine's 256 input bits run 1.4 mm to their registers side by
# side on Metal5, where extraction read 0.40 pF against an estimate of 0.15
set max_wire_length 600
# Sign-off holds clock pins to 150 ps at the typical corner. The estimate
# gave 0.165 ns at slow to a clock pin behind a bank that extraction read at
# 210 ps typical, while every other pin estimated below 0.09 ns.
set clock_pin_slew 0.12

# Routing
# The partitions leave only the band and the channels to route in, where
# the usual derating of 0.65 on Metal2 and 0.5 on Metal3 left half the
# tracks that the buses need
set route_layers {Metal2 Metal5}
set route_adjustments {Metal2 0.3 Metal3 0.15 Metal4 0.1 Metal5 0.1}
set antenna_margin 20
set antenna_rounds 5
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
