# Atria-ICS

Atria-ICS is the switch-state-indexed inverse cache solver of a power-electronics
hardware-in-the-loop chip, in IHP SG13G2 at 115 MHz. Every simulation step the
model engine sends a 24-bit switch state and sixteen 16-bit node currents, and
the block returns sixteen 24-bit node voltages: the cached inverse of the
16-node conductance matrix times the current vector. A miss is solved from the
fallback inverse in slot 0 while a Gauss-Jordan engine rebuilds the missing
inverse in the background. The design has a top level (`atria_ics`) and four
identical hardened solve partitions (`solve_part`), with 19 SRAMs in all.

![atria_ics as routed: partitions blue, tag SRAM teal, stamp SRAM purple, work SRAM magenta, partition pins red, the block's own pins black, cells orange, buffers green](runs/pictures/atria_ics_routed.png)

Data flows west to east along the band: the model engine's pins on the west
edge feed the lookup and its tag SRAM (teal), the injection broadcast and the
refill bus go out to the four partitions' pin clusters (red), their voltage
returns come back to the collector, and the output block's pins are on the
east edge between the engine's stamp (purple) and work (magenta) SRAMs.
The partition's own layout picture is with the run records.

The documents are in doc/: the Atria-ICS specification and plan, the
interface with its ports and registers, the integration notes, the
verification plan, and the design review with the tests that cover each
finding. Run records are in runs/, listed in its Runs page.

## Release 1.0

Release 1.0 is the design and flow of commit dd96d8e, tagged `v1.0` with
its records. It is signed off by one `make signoff THREADS=8 RECORD=1` from
an empty build folder at that commit (runs `signoff-solve_part-7`,
`signoff-atria_ics-5` and `flat-5`, record "Sign-off from an empty build"),
and by `signoff run --release` at both levels on the same layouts (record
"Release"). Later commits add only documents, run records, the layout
pictures and the report target `make antenna-strict`, none of which changes
a result of `make signoff`. The known limitations are listed under "Open
items" below.

The 1.0 sign-off did not reproduce on another machine. `make signoff
THREADS=8 RECORD=1` from a fresh clone of the 1.0 records (197170d) and an
empty build folder, on a machine with 15 cores and 47 GB, ended with make's
exit status 2. The partition was SIGNOFF PASS with the figures of
`signoff-solve_part-7` to the last digit. The top was SIGNOFF FAIL on
`electrical` alone: two address pins of the work SRAM's port B
(`u_engine/work_memory/macro/B_ADDR[1]` and `[3]`) had a slew of 0.610 ns at
slow, where 0.595 ns is allowed, in both modes. The top's layout differed
from placement on: setup +0.143 ns, hold +0.083 ns, 38.75 mW and 466,950 um2
of cells (1.0: +0.135 ns, +0.103 ns, 38.87 mW, 467,881 um2). Flat timing and
the other own checks passed (func setup +0.222 ns, hold +0.060 ns, clock
insertion 2.807 ns, skew 0.496 ns).

## Targets and results

Every figure comes from the run named in its row, made at commit dd96d8e.
Run names and their records are listed on the Runs page in runs/.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow 1.08 V 125 C | 8.695 ns, WNS >= 0 | partition +0.719 ns, top +0.135 ns, flat +0.135 ns | `signoff-solve_part-7`, `signoff-atria_ics-5`, `flat-5` |
| Hold at every corner, uncertainty 50 ps | WNS >= 0 | partition +0.052 ns, top +0.103 ns, flat +0.060 ns | same runs |
| Scan shift mode, both clocks 25 MHz | WNS >= 0 | flat setup +3.285 ns, hold +0.060 ns | `flat-5` |
| Clock insertion, pin to every flop and SRAM | <= 5.1 ns over both levels | 2.776 ns at slow: partition pins 0.925 ns (budget 1.2), 1.844 ns inside a partition (budget 2.0) | `flat-5` clock report |
| Clock skew over both levels | <= 0.8 ns | 0.543 ns at slow, 0.408 typical, 0.313 fast | `flat-5` clock report |
| Port budgets | in 3.5 ns, out 4.3 ns, ring 20 ns | held by the SDC; `sdc` and `constrained` pass at both levels | `signoff-solve_part-7`, `signoff-atria_ics-5` |
| Partition utilization | 54% +- 1 | 53.7% on the routed partition (own check and `signoff`) | `signoff-solve_part-7`, `flat-5` floorplan check |
| Channels between partitions | <= 100 um | 99.84 um | `flat-5` floorplan check |
| Outline, fixed at RTL freeze | 1.6:1; locked goals 8,458,100 and 1,652,400 um2 | top 3,668.16 x 2,305.80 um (1.591:1, 8,458,043 um2), partition 1,784.16 x 926.10 um (1,652,311 um2); `goals` and the own outline check pass | `signoff-atria_ics-5`, `signoff-solve_part-7`, `flat-5` |
| Layers | signals Metal1 to Metal5 | both levels pass `routing` | same runs |
| Static IR drop | <= 1.5% per level | top 0.121%, partition 0.106% | same runs |
| DRC, LVS, antenna | clean | clean at both levels | same runs |
| Latency, no contention | <= 14 + 64/lanes = 30 | 27 cycles (2 lanes 43, 8 lanes 20) | `signoff-atria_ics-5` bench, `make lanes` |
| Throughput on hits | one solve per 64/lanes = 16 cycles | 16 (2 lanes 32, 8 lanes 8) | `signoff-atria_ics-5` bench, `make lanes` |
| Size | about 15,000 cells a partition and at the top | 14,310 and 14,037 logic cells; 71,277 over both levels | `signoff-atria_ics-5` |
| Power, workload at 115 MHz, typical | reported | top with its partitions 38.9 mW, one partition 5.86 mW | same runs |
| Bench, coverage, mutants | every run passes, 90% lines and branches, 26/30 and 14/20 | bench passes; top 99.5% lines, 98.4% branches; mutants top 28/30 and 20/20, partition 27/30 and 18/20 | `signoff-atria_ics-5`, `signoff-solve_part-7` |
| Release bars | `signoff run --release` passes | SIGNOFF PASS at both levels (29 and 30 checks passed) | record "Release" |

## Closed and open

Closed in this release: both levels are SIGNOFF PASS from an empty build
folder, the project's own checks pass, and the hand-off views are written
and timed from their folder alone within 2% of the period of sign-off's
figures (record "Hand-off trial").

Open items:

- The kit's stricter antenna deck (a gate whose driver or diode joins only
  through a higher metal counts as unprotected; `make antenna-strict`) finds
  16 gates over the ratio of 200 in the top's GDS of the signed-off build,
  12 of them within 220 and 4 beyond. The worst, at 292, is the input of a
  hold delay cell on the partition input `sv_current[158]` of `u_part3`, so
  the top's diode beside that pin does not count under this deck; the next,
  at 226, is an input of bank 1's SRAM in `u_part2`. `signoff`'s antenna
  check and the kit's own deck pass. These are not mended: a diode inside
  the partition beside such gates would be the next step.
- DRC ran without the density rules (`signoff` notes "density was not
  checked"), and the block carries no metal fill. The kit's SRAMs and the
  partitions are black boxes at the top's DRC, each checked in its own run.
- Mutants: the partition's draw leaves 3 of 30 and 2 of 20, and the top's
  default draw 2 of 30. The verification plan gives for each why no port
  shows it. That is reasoning, tried on hand-edited copies of the RTL, not
  a proof. The partition has no bench of its own, so behaviour at its pins
  that the top never produces is not tested.
- The specification's split of clock insertion was derived again from
  measured figures (1.2 ns to a partition pin, 2.0 ns inside), since the
  partition adds 1.844 ns whatever drives its pin, over the first plan's
  1.8 ns. Insertion and skew over both levels hold with wide margin.
- The global-route estimate still uses the platform's per-layer wire
  resistance, which reads clock arrivals about 0.4 ns late at that stage.
  Only the placement-stage clock wire figure was taken from extraction.
- Static IR drop holds every TopMetal2 strap at the supply over its length.
  The chip's grid must join the straps at the block's west and east edges
  (integration notes, "Floorplan, keep-out and supplies").
- The hand-off SPEF is the flow's own extraction, and its stand-alone
  constraints fix one reference pin for all corners. The top timed from the
  hand-off folder agrees with sign-off within 2 ps.
- `lock` runs only in the project's own checkout. In CI and in a clone
  elsewhere `signoff` reports it as not applicable, and `signoff lock` in the
  checkout passes.

## Hand-off views

`make handoff` collects, in build/handoff/, the assembled GDS of
`atria_ics`, the partition's GDS, LEF and Liberty at slow, typical and
fast, both levels' netlists and SPEF, stand-alone constraints for each
level and mode, the pin assignment of both levels as a pins-only DEF and as
tables (with the partition's pins in each of its four placements), the flat
timing and clock reports, and a manifest with each file's checksum and the
run that judged it. It runs after `make signoff`. `make handoff-trial` then
times the top from that folder alone in a plain `sta` session.

## Building

The project needs the installed tools of the chip machine: `signoff` (the
project's sign-off command), Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, and the IHP SG13G2 kit under `$PDK_ROOT`.
`rumur` (Debian) is needed only for `make model`, and pytest for the model
tests (`.ci/run` installs it).

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants through `signoff`, model tests, lint, the partition through placement with its flow and floorplan checks, early constraint checks on both levels, and the workload at 2 and 8 lanes (about 4 minutes with `make -j3`) |
| `make bench` | the top-level testbench under `signoff` |
| `make lanes` | the workload at 2 and 8 lanes, held to the throughput and latency goals |
| `make model` | the Murphi models of the cache protocol (outside CI) |
| `make place-solve_part`, `make place-atria_ics` | each level through placement |
| `make eco-solve_part`, `make eco-atria_ics` | each level's ECO on its routed layout: at the top a clock trim of the partition pins first, then SRAM output buffers, setup sizing, and hold and capacitance repair on the extracted parasitics |
| `make gds-solve_part`, `make gds-atria_ics` | each level to GDS |
| `make signoff` | every level from the checkout to GDS, then `signoff` on both levels and the project's own checks (about 75 minutes at 8 threads from an empty build; `RECORD=1` records the figures in runs/signoff.csv) |
| `make signoff-scripts` | the project's own checks: flat timing, clock insertion and skew, scan shift, four-state reset, floorplan targets of both routed layouts |
| `make handoff`, `make handoff-trial` | the hand-off views in build/handoff, and the top timed from them alone |
| `make pictures` | the layout pictures in runs/pictures |

`build/` holds every result and can be removed at any time.
