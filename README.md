# Atria-ICS

Atria-ICS is the switch-state-indexed inverse cache solver of a power-electronics
hardware-in-the-loop chip, in IHP SG13G2 at 115 MHz. Every simulation step the
model engine sends a 24-bit switch state and sixteen 16-bit node currents, and
the block returns sixteen 24-bit node voltages: the cached inverse of the
16-node conductance matrix times the current vector. A miss is solved from the
fallback inverse in slot 0 while a Gauss-Jordan engine rebuilds the missing
inverse in the background. The design has a top level (`atria_ics`) and four
identical hardened solve partitions (`solve_part`), with 19 SRAMs in all.

![atria_ics, routed: four partitions (blue) around the band of top logic, clock and ring up the south channel](runs/pictures/atria_ics_routed.png)

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, the integration notes in doc/integration.rst, and the
review findings with the tests that cover them in doc/design_review.rst.

**The design is not signed off.** Both levels have been taken to GDS once
and through `signoff` (the top without DRC). The partition ends SIGNOFF FAIL
on setup slack (-0.397 ns) and a few electrical limits, the top on setup
slack, two supply shorts, one antenna, electrical limits and a scan-chain
mismatch with the RTL, and the flat clock skew is 1.39 ns against 0.8 ns.
Every open item is listed in signoff/pending, and the causes are in the run
record of the first full pass. The partition's routed layout is in
runs/pictures/solve_part_routed.png.

## Targets and results

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow 1.08 V 125 C | 8.695 ns, WNS >= 0 | partition -0.397 ns, top -0.228 ns, flat -0.358 ns | `signoff-solve_part-2`, `signoff-atria_ics-1`, `flat-1` |
| Hold at fast, uncertainty 50 ps | WNS >= 0 | partition +0.022 ns, top +0.001 ns, flat -0.032 ns | same runs |
| Scan shift mode, both clocks 25 MHz | WNS >= 0 | flat setup +1.229 ns, hold -0.032 ns | `flat-1` |
| Clock insertion, pin to every flop and SRAM | <= 5.1 ns over both levels | 4.03 ns at slow (2.10 ns inside a partition, plan 1.8) | `flat-1` clock report |
| Clock skew over both levels | <= 0.8 ns | 1.39 ns at slow | `flat-1` clock report |
| Port budgets | in 3.5 ns, out 4.3 ns, ring 20 ns | held by the SDC; `sdc` and `constrained` pass at both levels | `signoff-atria_ics-1`, CI `ci-early` |
| Partition utilization | 54% +- 1 | 56.1% on the routed partition; 53.8% on the outline derived for RTL freeze | `signoff-solve_part-2` |
| Channels between partitions | <= 100 um | 99.84 um | `signoff-atria_ics-1` layout |
| Outline | 1.6:1 | 1.50:1 as run (band grown to 120 rows to route); 1.596:1 on the outline derived for RTL freeze | first full pass |
| Layers | signals Metal1 to Metal5 | both levels pass `routing` | `signoff-solve_part-2`, `signoff-atria_ics-1` |
| Static IR drop | <= 1.5% per level | partition 0.087%, top 0.172% | same runs |
| DRC, LVS | clean | partition clean and clean; top LVS clean, DRC not run | same runs |
| Latency, no contention | <= 14 + 64/lanes = 30 | 27 cycles (2 lanes 43, 8 lanes 20) | bench `test=workload`, `make lanes` |
| Throughput on hits | one solve per 64/lanes = 16 cycles | 16 (2 lanes 32, 8 lanes 8) | bench `test=workload`, `make lanes` |
| Size | about 15,000 cells a partition and at the top | 14,310 and 14,037 logic cells; 71,333 cells over both levels as placed | first synthesis, `signoff-atria_ics-1` |
| Bench, coverage, mutants | every run passes, 90% lines and branches, 26/30 and 14/20 | 12 runs pass, 99.5% lines, 98.4% branches, 28/30 and 20/20 | `signoff --only bench,coverage,mutants` at 04d1e65 |

The sign-off runs were made from the flow of the commit that added its
back-end scripts; run names and their records are in runs/runs.rst and
runs/first-full-pass.rst.

Run records are in runs/, with the table of runs in runs/runs.rst.

## Building

The project needs the installed tools of the chip machine: `signoff` (the
project's sign-off command), Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, and the IHP SG13G2 kit under `$PDK_ROOT`.
`rumur` (Debian) is needed only for `make model`, and pytest for the model
tests (`.ci/run` installs it).

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants through `signoff`, model tests, lint, the partition through placement with its flow and floorplan checks, early constraint checks on both levels, and the workload at 2 and 8 lanes |
| `make bench` | the top-level testbench under `signoff` |
| `make lanes` | the workload at 2 and 8 lanes, held to the throughput and latency goals |
| `make model` | the Murphi models of the cache protocol (outside CI) |
| `make place-solve_part`, `make place-atria_ics` | each level through placement |
| `make gds-solve_part`, `make gds-atria_ics` | each level to GDS |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` on both levels and the project's own checks (hours) |
| `make handoff` | the hand-off views of both levels in build/handoff (GDS, LEF, Liberty, netlists, SPEF, SDC) |
| `make signoff-scripts` | the project's own checks: flat timing, clock insertion and skew, scan shift, four-state reset |

`build/` holds every result and can be removed at any time.
