# atria_ics floorplan and scan settings, read by the flow and by scripts/check_floorplan.py

# Outline: the die follows the partition's outline until both are fixed
set outline_fixed 0
set band_height 332.64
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
