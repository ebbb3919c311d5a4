# Atria-ICS subsystem top: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Core clock, functional
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

# Core clock, scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# Ring clock, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# Boundary drive and load
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Model engine, west
[[timing.port]]
name = "me_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 4.3]

# Output block, east
[[timing.port]]
name = "ob_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 4.3]

# Ring, south
[[timing.port]]
name = "ring_*"
modes = ["func", "shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Sustained hits: one solve per 64/lanes cycles
[[goal]]
figure = "solve_interval_times_lanes"
value = "bench_solve_interval_cycles * bench_mac_lanes"
max = 64

# Latency without contention: at most 14 + 64/lanes cycles
[[goal]]
figure = "solve_latency_over_mac_cycles"
value = "bench_solve_latency_cycles - 64 / bench_mac_lanes"
max = 14

# Outline fixed at RTL freeze: 3,668.16 x 2,305.80 um
[[goal]]
figure = "die_area_um2"
max = 8458100
