# Atria-ICS top level: modes, memories, partitions, scan and crossings of
# every layout of the top

# Model engine and output block in scan shift, at the same budgets as in func
[[timing.port]]
name = "me_*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "ob_*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 4.3]

# Scan ports at half of their chain clock's period
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[mode]]
name = "func"
sdc = ["constraints/atria_ics.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atria_ics.sdc"]

# Memories
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Hardened partition
[[macro]]
name = "solve_part"
lef = "$part_views/solve_part.lef"
gds = "$part_views/solve_part.gds"
lib = { slow = "$part_views/solve_part_slow.lib", typical = "$part_views/solve_part_typ.lib", fast = "$part_views/solve_part_fast.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after synthesis and the chains are stitched by placement"

# Crossings between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_mailbox.ring_request", "u_ring.u_mailbox.core_acknowledge"]
reason = "mailbox request and acknowledge, each a level held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.hits_gray", "u_ring.misses_gray", "u_ring.rebuilds_gray"]
reason = "Gray-coded status counts; each changes at most once in eight clk cycles, so a sample is the old or the new count"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.core_flags"]
reason = "single status bits, each registered on clk before its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_mailbox.held_command", "u_ring.u_mailbox.held_address", "u_ring.u_mailbox.held_data"]
reason = "mailbox words, held while the request is high and copied on clk only once the synchronized request is seen"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.meta", "u_core_reset.released"]
modes = ["func"]
reason = "core reset pin into its synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.meta", "u_ring_reset.released"]
modes = ["func"]
reason = "ring reset pin into its synchronizer on ring_clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_ring.meta", "u_core_reset_ring.released"]
modes = ["func"]
reason = "core reset pin into its synchronizer on ring_clk, which holds the mailbox busy while the core is in reset"
