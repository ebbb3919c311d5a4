# Atria-ICS

Atria-ICS is the switch-state-indexed inverse cache solver of a power-electronics
hardware-in-the-loop chip, in IHP SG13G2 at 115 MHz. Every simulation step the
model engine sends a 24-bit switch state and sixteen 16-bit node currents, and
the block returns sixteen 24-bit node voltages: the cached inverse of the
16-node conductance matrix times the current vector. A miss is solved from the
fallback inverse in slot 0 while a Gauss-Jordan engine rebuilds the missing
inverse in the background. The design has a top level (`atria_ics`) and four
identical hardened solve partitions (`solve_part`), with 19 SRAMs in all.

![atria_ics as routed: partitions blue, tag SRAM teal, stamp SRAM purple, work SRAM magenta, partition pins red, the block's own pins black, cells orange, buffers green, spare islands yellow; release 1.1 (run signoff-atria_ics-7), whose cells and places release 1.2 keeps](runs/pictures/atria_ics_routed.png)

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

## Release 1.2

Release 1.2 changes one behaviour of the engine, in metal only. In 1.1 a
miss rebuild whose elimination met a pivot at or below zero set the sticky
pivot-fault flag and still validated its way, so a wrong inverse was served
on every later hit on that state until a flush. In 1.2 such a rebuild is
discarded: its way stays invalid, the rebuild counter does not count it,
and it sets the stamps-changed flag, so no rebuild starts until the flush
command (Atria-ICS specification and plan, "Discarded rebuild"). Software
now clears status before the fallback build and reads pivot fault before
the first step (integration notes, "Software start-up").

The change is made on release 1.1's routed top and nowhere else. The RTL,
reference model, protocol model and bench of 1.2 are the patch in eco/,
which `make` applies to a copy in build/eco1/src and resynthesises for the
ECO's `equiv`. The ECO script (eco/eco1.tcl) finds the gates by query and
builds the new logic from 12 spares of the engine's island: the spare
flip-flop `spare_engine_11` holds the fault of the current rebuild, on the
`clk` leaf `clknet_leaf_64_clk_regs` and the core reset net `net4399`, and eleven gates
(five inverters, four NAND2 and two A21OI) gate `tag_write_valid`,
`rebuild_done` and the stamps-changed flag's input. The lookup's load of
`tag_write_valid` stands beside the engine's island, so no gate is taken
from the lookup's island. No cell is added, removed, moved or resized. The
29 nets whose pins changed are routed again, and the router moved 10
neighbouring nets. That changes nine masks: Metal1 to Metal5 and Via1 to
Via4. TopMetal1, TopVia1, TopMetal2 and TopVia2, the base layers, the pins
and the clock tree but for the used flop are unchanged, as `frozen`
confirms. The partition is release 1.1's, views and GDS unchanged.

The ECO starts only from release 1.1's base: `make` first holds the rebuilt
base to the release's stage checksums (`make base-check`, section
"Rebuilding release 1.1"). The figures of 1.2 are in the targets table below
and in the record "Release 1.2".

`make signoff THREADS=8 RECORD=1` from an empty build folder at 0ad7b7f,
brought to 612c29a before the ECO's stages read their files (record
"Release 1.2", section "Sign-off of the ECO"), gave SIGNOFF PASS for
`solve_part`, release 1.1's `atria_ics` and the ECO'd top
(`atria_ics_eco1`, 30 checks, `equiv` against the resynthesised patched RTL
among them), with every one of the project's checks passing on both tops.
On the same build `signoff run --release` on the ECO's configuration passes
(31 checks), the hand-off views made from the ECO'd top time it within
2 ps of its sign-off (`make handoff-trial HANDOFF_TOP=eco1`), and the
strict antenna reading of its GDS finds the same 4 gate polygons over 200 as
1.1 and none beyond 220. Release 1.2 is the design and flow of 612c29a
(with the sign-off goal of 7d9eacf) and its records, tagged `v1.2`; its RTL ships as eco/eco1.patch on top of
1.1's, and main's rtl/ stays release 1.1's so that `make` rebuilds the
base.

### Rebuilding release 1.1

Built from the tag `v1.1` with `make signoff THREADS=8 RECORD=1` in an empty
build folder, release 1.1 signs off on this kind of machine but does not
always give the released base. Its partition's place stage ran
`optimize_mirroring` straight after the threaded repairs, where it visits
nets in an order that follows their memory addresses, and two flops of bank
3 came out mirrored or not from run to run on one machine (at 8 threads, 1
run in 6; at 1 thread, every run). Such a build
differs from the release from the partition's place.odb on, the top's GDS
included. We rebuilt v1.1 so on this machine and got exactly the other
machine's figures (top setup +0.368 ns, flat setup +0.409 ns, clock
insertion 2.950 ns). The flow of 1.2 mirrors in an OpenROAD run of its own
that reads the legal placement back (flow/place_mirror.tcl), which gave the
released placement in every trial at 1, 4 and 8 threads and leaves the
top's placement as it was. A second difference remains: the global route
numbers the antenna diodes' pin access patterns 0 and 1 either way from run
to run, so each level's databases differ from the release's in their bytes
from grt.odb on while every GDS, view and netlist equals the release's. That
difference stands in signoff/pending under `base_check`, which lets the ECO
go on only while the GDS, views and netlists are the release's (record
"Release 1.1 rebuilt as the ECO's base"). By the strict reading of the
release's list, release 1.2 is therefore not yet on the released base: its
base has the release's masks, views and netlists, but not its database
files byte for byte. To build release 1.1 itself,
check out `v1.1` and run `make signoff THREADS=8 RECORD=1` with `build/`
empty, and compare build/checksums.txt with runs/release-1.1/checksums.txt.

## Release 1.1

Release 1.1 is the design and flow of commit d2de2dd, signed off from an
empty build folder at f1e46b2 (d2de2dd with the integration notes' antenna
section), and tagged `v1.1` with its records. It keeps the RTL and locked
limits of 1.0 and changes the layout of both levels in four ways:

- Reproducible sign-off. The 1.0 sign-off failed on another machine, where a
  hold delay cell drove a work SRAM address pin over 213 um of wire. Delay
  cells that drive only an SRAM input now stand beside the pin, the ECO
  buffers every SRAM input over 0.42 ns of slew at its pin and repairs slew
  and capacitance to 80% of their limits without counting antenna diodes as
  fanout, and the top's antenna nets that its repair leaves are routed
  again. `make signoff` writes each stage's checksum to build/checksums.txt
  (the release's list is in runs/release-1.1). Note that 1.1's flow does not
  give the same databases on every run at a fixed thread count, as this
  section once said: see "Rebuilding release 1.1" below.
- Antenna protection inside the partition: each of the partition's 356
  inputs, the clocks included, has a diode fixed from the floorplan in the
  first row straight above its pin and joined on the pin's layer, which
  `make diode-joins` checks on the routed partition; each far-driven SRAM
  input has a diode under its pin's track; and the partition's LEF states
  the gate and diffusion areas behind each pin.
- The supply fed where the chip joins it. The top's supply pins are the
  ends of its TopMetal2 straps on the west and east edges, so sign-off's IR
  drop counts the straps' resistance.
- Spare cells for metal-only changes: 144 at the top in four islands and
  144 in each partition in three, each beside the logic it would serve.

`make signoff THREADS=8 RECORD=1` from an empty build folder (runs
`signoff-solve_part-9`, `signoff-atria_ics-7` and `flat-7`, record
"Release 1.1", section "Sign-off of release 1.1") is SIGNOFF PASS at both
levels with every own check passing; on the same build `signoff run
--release` passes at both levels, the hand-off trial passes, and the kit's
antenna deck read strictly (`make antenna-strict`) finds 4 gate polygons
over a ratio of 200 and none beyond 220 in either level's GDS (1.0: 16 and
4 at the top). To build it, check out the tag `v1.1` and run `make signoff
THREADS=8 RECORD=1` with `build/` empty (76 minutes on this kind of
machine).

## Release 1.0

Release 1.0 is the design and flow of commit dd96d8e, tagged `v1.0` with its
records (197170d). To build it, check out the tag and run `make signoff
THREADS=8 RECORD=1` with `build/` empty. It was signed off on one machine
(runs `signoff-solve_part-7`, `signoff-atria_ics-5` and `flat-5`).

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
insertion 2.807 ns, skew 0.496 ns). The same command here gave the same
databases as that machine, stage by stage, and the same failure, so the 1.0
record's own machine built a different top from placement on (record
"Release 1.1", section "1.0 rebuilt").

## Targets and results

Every figure comes from the run of record of release 1.2 (`make signoff
THREADS=8 RECORD=1` from an empty build folder at 0ad7b7f, brought to
612c29a before the ECO's stages; runs `signoff-solve_part-10`,
`signoff-atria_ics-8` and `flat-8` for release 1.1's levels,
`signoff-atria_ics_eco1-1` and `flat-eco1-1` for the ECO'd top; record
"Release 1.2"), unless the row names another run. The top's figures are the
ECO'd top's. The figures of 1.1 are in the record "Release 1.1" and, for the
same run, in the before-and-after table of the record "Release 1.2". Run
names and their records are listed on the Runs page in runs/.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow 1.08 V 125 C | 8.695 ns, WNS >= 0 | partition +0.515 ns, top +0.295 ns, flat +0.361 ns | `signoff-solve_part-10`, `signoff-atria_ics_eco1-1`, `flat-eco1-1` |
| Hold at every corner, uncertainty 50 ps | WNS >= 0 | partition +0.055 ns, top +0.063 ns, flat +0.058 ns | same runs |
| Scan shift mode, both clocks 25 MHz | WNS >= 0 | flat setup +3.706 ns, hold +0.058 ns | `flat-eco1-1` |
| Clock insertion, pin to every flop and SRAM | <= 5.1 ns over both levels | 2.728 ns at slow, the ECO's flop included: partition pins 0.865 ns (budget 1.2), 1.783 ns inside a partition (budget 2.0) | `flat-eco1-1` clock report |
| Clock skew over both levels | <= 0.8 ns | 0.539 ns at slow | `flat-eco1-1` clock report |
| Port budgets | in 3.5 ns, out 4.3 ns, ring 20 ns | held by the SDC; `sdc` and `constrained` pass at both levels | `signoff-solve_part-10`, `signoff-atria_ics_eco1-1` |
| Partition utilization | 54% +- 1 | 54.1% on the routed partition, spares and diodes included | `signoff-solve_part-10` |
| Outline, fixed at RTL freeze | 1.6:1; locked goals 8,458,100 and 1,652,400 um2 | top 3,668.16 x 2,305.80 um (8,458,043 um2), partition 1,784.16 x 926.10 um (1,652,311 um2); `goals` and the own outline check pass | same runs |
| Layers | signals Metal1 to Metal5 | both levels pass `routing` | same runs |
| Metal-only change | no cell added, removed, moved or resized; base layers, pins, clock tree and TopMetal1 to TopVia2 kept | 0 cells added, removed, resized or moved; 39 nets rerouted (29 with new pins, 10 neighbours); masks Metal1 to Metal5 and Via1 to Via4 changed; `frozen` passes with the used flop as its one exception | `signoff-atria_ics_eco1-1`, build/eco1/changes.txt |
| Static IR drop | <= 1.5% per level | top 0.484% (5.81 mV) fed at the strap ends, partition 0.091% | same runs |
| DRC, LVS, antenna | clean | `signoff` clean at both levels and on the ECO'd top; the strict antenna reading finds 4 gate polygons over 200 and none over 220 in each GDS (all four in bank 0's SRAM inputs inside the partition) | same runs, `make antenna-strict` and `make antenna-strict-eco1` on the same build |
| Slew and capacitance | within Liberty's limits | smallest margins left at slow: slew 31.8% (partition) and 15.9% (top), capacitance 53.4% and 35.0% | `make electrical-margins` on the same build |
| Latency, no contention | <= 14 + 64/lanes = 30 | 27 cycles (2 lanes 43, 8 lanes 20) | `signoff-atria_ics_eco1-1` bench, `make lanes` |
| Throughput on hits | one solve per 64/lanes = 16 cycles | 16 (2 lanes 32, 8 lanes 8) | same |
| Size | about 15,000 cells a partition and at the top | 14,310 and 14,037 logic cells at synthesis (14,095 for the top's 1.2 RTL, resynthesised for `equiv`); 18,317 logic and buffer cells a partition and 23,690 at the top after the ECOs, with 144 spares at each level, 12 of the top's now used | synthesis, stage logs of the same build |
| Power, workload at 115 MHz, typical | reported | top with its partitions 38.42 mW, one partition 5.76 mW | same runs |
| Bench, coverage, mutants | every run passes, 90% lines and branches, 26/30 and 14/20 | the patched bench passes; top 99.5% lines, 98.4% branches, partition 100% and 100%; mutants top 28/30 and 20/20, partition 27/30 and 18/20 | `signoff-atria_ics_eco1-1`, `signoff-solve_part-10` |
| Release bars | `signoff run --release` passes | SIGNOFF PASS on the ECO's configuration (31 checks passed); hand-off trial from the ECO'd top within 2 ps of sign-off | `signoff run --release` on the ECO's configuration, same build |

## Closed and open

Closed in release 1.2: a miss rebuild through a non-positive pivot is never
served from the cache; the change is a metal-only ECO on the released masks
with its own sign-off; the step of the flow whose result changed from run
to run (mirroring in the partition's place stage) now repeats; the
project's checks count the used spares. Closed in release 1.1: the
sign-off passes from an empty build folder at both levels on this kind of
machine; the SRAM inputs' slew has margin; every partition input's antenna
diode joins on the pin's layer, and no gate reads over 220 under the strict
antenna reading at either level; the top's IR drop is computed from the
strap ends; both levels carry their spare islands.

Open items:

- Strict antenna reading: 4 gate polygons over 200 remain, two inputs of
  bank 0's SRAM inside the partition at 206.5 and 206.0. A ratio up to 220
  may stand; why those two read over 200 with their diodes in was not
  traced. 7 of the partition's 217 SRAM input diodes join their pin above
  Metal2, by the partition's own check.
- Partition setup is +0.515 ns, 0.17 ns less than the candidate's: the
  worst path's fanout tree from `product_step[1]` ends in an
  `sg13g2_buf_1` driving 164 fF (record "Release 1.1", section "Sign-off
  of release 1.1"). Not tried in a further run.
- The ECO times the nets that it makes without wires, since its session
  holds only the extraction it started from. Its SRAM-pin buffers and 80%
  limits cover the cases seen; a second extraction inside the ECO would
  close it. Moving its setup sizing ahead of its edits stopped
  `repair_design` (RSZ-0074), so that was reverted.
- DRC ran without the density rules (`signoff` notes "density was not
  checked"), and the block carries no metal fill. The kit's SRAMs and the
  partitions are black boxes at the top's DRC, each checked in its own run.
- The base check stands open in signoff/pending (`base_check`): from
  grt.odb on, both levels' databases differ from the release's in bytes
  (the diodes' pin access labels), while every GDS, view and netlist equals
  the release's. The release's list has no layout fingerprints, so the
  databases cannot be shown equal in layout; lists written now have them.
- Release 1.2's ECO changes nine masks (Metal1 to Metal5, Via1 to Via4).
  Holding the other wires during the ECO's routing was tried on the
  partition only, where the router crashed (from the database) or left a
  spacing violation (from DEF). On a base with the other mirroring, the ECO
  stops on the antenna rule at its long net into `stamps_changed`.
- The bench does not test a fallback build command during a faulted
  rebuild, a flush in the cycle of the discarding write, the LRU bit after a
  discard (no port shows it) or the refill words of a discarded rebuild.
- Mutants: the partition's draw leaves 3 of 30 and 2 of 20, and the top's
  default draw 2 of 30. The verification plan gives for each why no port
  shows it. That is reasoning, tried on hand-edited copies of the RTL, not
  a proof. The partition has no bench of its own, so behaviour at its pins
  that the top never produces is not tested.
- The global-route estimate still uses the platform's per-layer wire
  resistance, which reads clock arrivals about 0.4 ns late at that stage.
- The hand-off SPEF is the flow's own extraction, and its stand-alone
  constraints fix one reference pin for all corners.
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
| `make model` | the Murphi models of the cache protocol (outside CI; the models of release 1.2 are in build/eco1/src/model after `make eco1-source`) |
| `make place-solve_part`, `make place-atria_ics` | each level through placement |
| `make eco-solve_part`, `make eco-atria_ics` | each level's ECO on its routed layout: at the top a clock trim of the partition pins first, then buffers beside SRAM pins, setup sizing, and hold, slew and capacitance repair on the extracted parasitics, and at the top a fresh route of any net still over the antenna rule |
| `make gds-solve_part`, `make gds-atria_ics` | each level to GDS |
| `make signoff` | every level from the checkout to GDS, then `signoff` on both levels and the project's own checks, and beside the top's, release 1.2's ECO with its own sign-off and checks (`RECORD=1` records the figures in runs/signoff.csv) |
| `make eco1`, `make signoff-eco1` | release 1.2's metal-only ECO on release 1.1's top (build/eco1), after the base check, and its sign-off on signoff/atria_ics_eco1.toml with the project's checks on the ECO'd top |
| `make base-check` | a build's stage databases against release 1.1's checksums, naming the first that differs (`BASE_BUILD`, `BASE_LIST`, `BASE_UPTO`) |
| `make antenna-strict-eco1` | the strict antenna reading on the ECO'd top's GDS |
| `make signoff-scripts` | the project's own checks: flat timing, clock insertion and skew, scan shift, four-state reset, floorplan targets of both routed layouts, and the smallest slew and capacitance margins of each level at slow (`make electrical-margins`); `USED_SPARES=FILE` gives them the list of the top's spares that an ECO has taken |
| `make antenna-strict` | the kit's antenna deck read strictly on both levels' GDS: every gate over a ratio of 200 with its instance, failing beyond 220 (about 15 minutes) |
| `make handoff`, `make handoff-trial` | the hand-off views in build/handoff, and the top timed from them alone; `HANDOFF_TOP=eco1` takes the ECO'd top of release 1.2 |
| `make pictures` | the layout pictures in runs/pictures |

`build/` holds every result and can be removed at any time.
