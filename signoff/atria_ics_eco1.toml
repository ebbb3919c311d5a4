# Atria-ICS top level, release 1.2: the metal-only ECO on release 1.1's top
include = ["signoff/atria_ics.limits.toml", "signoff/atria_ics_common.toml"]
design = "build/eco1/src/design.json"
patience = 4

[vars]
part_views = "build/solve_part/eco/final"

[files]
synth = "build/eco1/synth.v"
odb = "build/eco1/final.odb"
gds = "build/eco1/final.gds"

# Base layers, pins, outline and the clock tree of release 1.1, and its
# supply grid on the top metals
[frozen]
start = "build/atria_ics/eco/antenna/final.odb"
keep = ["base_layers", "pins", "ports", "outline", "clock_tree"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
except = ["spare_engine_11"]
reason = "release 1.2 changes Metal1 to Metal5 and Via1 to Via4 only; spare_engine_11 is the spare flip-flop that now holds the fault of the current rebuild, moved from its tie onto the clk leaf clkbuf_leaf_64_clk_regs"

# Metal only
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# The 29 nets whose pins changed and 10 neighbours that the router moved
[[goal]]
figure = "nets_rerouted"
max = 39
