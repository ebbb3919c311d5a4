# atria_ics floorplan and scan settings, read by the flow and by scripts/check_floorplan.py

# Outline: the die follows the partition's outline until both are fixed
set outline_fixed 0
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

# Clock tree
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 250
set cts_buffers {sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set sram_clock_lead 1

# Timing repair
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set setup_margin 0.1
set hold_margin 0.15
set route_hold_margin 0.05
# Extraction read nets through the column channel up to 47% heavier than the
# global-route estimate, and a path 0.48 ns slower, so global routing repairs
# setup, slew and capacitance with wide margins
set route_setup_margin 0.3
set electrical_margin 40
# Sign-off holds clock pins to 150 ps at the typical corner, about 0.2 ns at
# slow
set clock_pin_slew 0.18

# Routing
# The partitions leave only the band and the channels to route in, where
# the usual derating of 0.65 on Metal2 and 0.5 on Metal3 left half the
# tracks that the buses need
set route_layers {Metal2 Metal5}
set route_adjustments {Metal2 0.3 Metal3 0.15 Metal4 0.1 Metal5 0.1}
set antenna_margin 20
set antenna_rounds 5
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
