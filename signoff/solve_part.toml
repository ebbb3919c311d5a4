# Atria-ICS solve partition
include = ["signoff/solve_part.limits.toml", "signoff/grade_125mhz.limits.toml"]
design = "designs/solve_part.json"
patience = 2

[files]
synth = "build/solve_part/synth.v"
odb = "build/solve_part/eco/final.odb"
gds = "build/solve_part/final.gds"

# Port budgets, derived in the budgets section of the specification
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "sv_*"
input_ns = [0.0, 5.5]

[[timing.port]]
name = "rf_*"
input_ns = [0.0, 5.5]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 3.8]

[[timing.port]]
name = "rs_*"
output_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_*"
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[mode]]
name = "func"
sdc = ["constraints/solve_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/solve_part.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The top's memories, for the bench that tests the partition where it stands
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after synthesis and the chains are stitched by placement"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["round.saturation_gray"]
reason = "Gray-coded saturation count into two-flop synchronizers; it changes at most once a solve, so a sample is the old or the new count"

# Structure
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition takes its resets already synchronized at the top, so scan mode has nothing to bypass here; the port stays so that the partition's ports match at every level"
