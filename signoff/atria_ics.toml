# Atria-ICS top level
include = ["signoff/atria_ics.limits.toml", "signoff/grade_125mhz.limits.toml", "signoff/atria_ics_common.toml"]
design = "design.json"
patience = 4

[vars]
part_views = "build/solve_part/eco/final"

[files]
synth = "build/atria_ics/synth.v"
odb = "build/atria_ics/eco/antenna/final.odb"
gds = "build/atria_ics/final.gds"
