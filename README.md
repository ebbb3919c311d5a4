# Atria-ICS

Atria-ICS is the switch-state-indexed inverse cache solver of a power-electronics
hardware-in-the-loop chip, in IHP SG13G2 at 115 MHz. Every simulation step the
model engine sends a 24-bit switch state and sixteen 16-bit node currents, and
the block returns sixteen 24-bit node voltages: the cached inverse of the
16-node conductance matrix times the current vector. A miss is solved from the
fallback inverse in slot 0 while a Gauss-Jordan engine rebuilds the missing
inverse in the background. The design has a top level (`atria_ics`) and four
identical hardened solve partitions (`solve_part`), with 19 SRAMs in all.

![atria_ics as routed: partitions blue, tag SRAM teal, stamp SRAM purple, work SRAM magenta, partition pins red, the block's own pins black, cells orange, buffers green, spare islands yellow; the 1.1 candidate of d36e015](runs/pictures/atria_ics_routed.png)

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

## Release 1.1, not yet released

Release 1.0 (below) remains the released design. Release 1.1 keeps its RTL
and locked limits and changes the layout of both levels in four ways:

- Reproducible sign-off. The 1.0 sign-off failed on another machine, where a
  hold delay cell drove a work SRAM address pin over 213 um of wire. Delay
  cells that drive only an SRAM input now stand beside the pin, the ECO
  buffers every SRAM input over 0.42 ns of slew at its pin and repairs slew
  and capacitance to 80% of their limits without counting antenna diodes as
  fanout, and the top's antenna nets that its repair leaves are routed
  again. The flow gives the same databases on every run at a fixed thread
  count, and `make signoff` writes each stage's checksum to
  build/checksums.txt.
- Antenna protection inside the partition: a diode beside each partition
  input and each far-driven SRAM input, and the gate and diffusion areas
  behind each pin stated in the partition's LEF.
- The supply fed where the chip joins it. The top's supply pins are the
  ends of its TopMetal2 straps on the west and east edges, so sign-off's IR
  drop counts the straps' resistance.
- Spare cells for metal-only changes: 144 at the top in four islands and
  144 in each partition in three, each beside the logic it would serve.

The 1.1 candidate, built from an empty folder at fd9230a with the top's
antenna stage of d36e015 then run in the same build (runs
`signoff-solve_part-8`, `signoff-atria_ics-6` and `flat-6`, record "Release
1.1"), is SIGNOFF PASS at both levels, with every own check passing, and
passes `signoff run --release` at both levels and the hand-off trial. It is
not released, because the kit's antenna deck read strictly (`make antenna-strict`) finds 57 gate
polygons over a ratio of 200 in the top's GDS, 48 of them beyond 220 (worst
774.8), against 16 and 4 in 1.0. They are the first gates behind partition
inputs, where the partition's new diode joins the net through Metal3 at up
to 13 um from the pin, while the top no longer puts a diode beside those
pins. The partition's LEF states the diode's diffusion on the pin's layer,
so the top's own antenna check and sign-off's pass them. See "Open items".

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

Every figure comes from the 1.1 candidate (fd9230a and d36e015, runs
`signoff-solve_part-8`, `signoff-atria_ics-6` and `flat-6`, record
"Release 1.1"), unless the row names another run. The figures of 1.0 are
in that record's table. Run names and their records are listed on
the Runs page in runs/.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow 1.08 V 125 C | 8.695 ns, WNS >= 0 | partition +0.685 ns, top +0.333 ns, flat +0.398 ns | `signoff-solve_part-8`, `signoff-atria_ics-6`, `flat-6` |
| Hold at every corner, uncertainty 50 ps | WNS >= 0 | partition +0.062 ns, top +0.119 ns, flat +0.063 ns | same runs |
| Scan shift mode, both clocks 25 MHz | WNS >= 0 | flat setup +4.112 ns, hold +0.063 ns | `flat-6` |
| Clock insertion, pin to every flop and SRAM | <= 5.1 ns over both levels | 2.722 ns at slow: partition pins 0.866 ns (budget 1.2), 1.857 ns inside a partition (budget 2.0) | `flat-6` clock report |
| Clock skew over both levels | <= 0.8 ns | 0.490 ns at slow | `flat-6` clock report |
| Port budgets | in 3.5 ns, out 4.3 ns, ring 20 ns | held by the SDC; `sdc` and `constrained` pass at both levels | `signoff-solve_part-8`, `signoff-atria_ics-6` |
| Partition utilization | 54% +- 1 | 54.1% on the routed partition, spares and diodes included | `signoff-solve_part-8` |
| Outline, fixed at RTL freeze | 1.6:1; locked goals 8,458,100 and 1,652,400 um2 | top 3,668.16 x 2,305.80 um (8,458,043 um2), partition 1,784.16 x 926.10 um (1,652,311 um2); `goals` and the own outline check pass | same runs |
| Layers | signals Metal1 to Metal5 | both levels pass `routing` | same runs |
| Static IR drop | <= 1.5% per level | top 0.504% fed at the strap ends (worst at 2,173, 1,160 um), partition 0.103% | same runs |
| DRC, LVS, antenna | clean | `signoff` clean at both levels; the strict antenna reading fails at the top (57 gate polygons over 200, 48 over 220) | same runs, `make antenna-strict` |
| Slew and capacitance | within Liberty's limits | smallest margins left at slow: slew 26.5% (partition) and 15.6% (top), capacitance 44.7% and 37.2% | `make electrical-margins` on the same build |
| Latency, no contention | <= 14 + 64/lanes = 30 | 27 cycles (2 lanes 43, 8 lanes 20) | `signoff-atria_ics-6` bench, `make lanes` |
| Throughput on hits | one solve per 64/lanes = 16 cycles | 16 (2 lanes 32, 8 lanes 8) | `signoff-atria_ics-6` bench, `make lanes` |
| Size | about 15,000 cells a partition and at the top | 14,310 and 14,037 logic cells at synthesis; after the ECO 18,304 logic and buffer cells a partition and 23,554 at the top, with 144 spares apart at each level | synthesis, stage logs of the same build |
| Power, workload at 115 MHz, typical | reported | top with its partitions 38.80 mW, one partition 5.85 mW | same runs |
| Bench, coverage, mutants | every run passes, 90% lines and branches, 26/30 and 14/20 | bench passes; top 99.5% lines, 98.4% branches; mutants top 28/30 and 20/20, partition 27/30 and 18/20 | same runs |
| Release bars | `signoff run --release` passes | SIGNOFF PASS at both levels (29 and 30 checks passed); 1.1 is not released | record "Release 1.1" |

## Closed and open

Closed for 1.1 and in the candidate's layout: the sign-off passes from an
empty build folder at both levels on this kind of machine, every stage's
database repeats, the SRAM inputs' slew has margin, the top's IR drop is
computed from the strap ends, and both levels carry their spare islands.

Open items:

- Strict antenna reading of the 1.1 candidate. The partition's diode at
  each input is placed in the first rows by the pin, but detailed placement
  moved some up to 13 um away, and the router then joined them through
  Metal3, so they do not protect the Metal2 that the top's wires bring to
  the pin. With the top's own diode beside each partition input dropped,
  the first gates behind those inputs (hold delay cells) read up to 774.8
  under `make antenna-strict`, and 48 gate polygons exceed 220 in the top's
  GDS. The partition's LEF states that diode's diffusion on the pin's
  layer, which is not true of such pins, so check_antennas and `signoff`'s
  antenna check pass. The next step is to place each input's diode in a
  site reserved under its pin before the other cells, check that it joins on
  the pin's layer, state the diffusion only where it does, and keep the
  top's diode beside each partition input until then. Inside the partition
  one gate behind bank 3's address and control pins still reads 226.3 (8
  polygons over 200 in the partition's GDS, 2 beyond 220), with diodes
  beside those pins.
- The ECO times the nets that it makes without wires, since its session
  holds only the extraction it started from. Its SRAM-pin buffers and 80%
  limits cover the cases seen; a second extraction inside the ECO would
  close it. Moving its setup sizing ahead of its edits stopped
  `repair_design` (RSZ-0074), so that was reverted.
- DRC ran without the density rules (`signoff` notes "density was not
  checked"), and the block carries no metal fill. The kit's SRAMs and the
  partitions are black boxes at the top's DRC, each checked in its own run.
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
| `make model` | the Murphi models of the cache protocol (outside CI) |
| `make place-solve_part`, `make place-atria_ics` | each level through placement |
| `make eco-solve_part`, `make eco-atria_ics` | each level's ECO on its routed layout: at the top a clock trim of the partition pins first, then buffers beside SRAM pins, setup sizing, and hold, slew and capacitance repair on the extracted parasitics, and at the top a fresh route of any net still over the antenna rule |
| `make gds-solve_part`, `make gds-atria_ics` | each level to GDS |
| `make signoff` | every level from the checkout to GDS, then `signoff` on both levels and the project's own checks (about 75 minutes at 8 threads from an empty build; `RECORD=1` records the figures in runs/signoff.csv) |
| `make signoff-scripts` | the project's own checks: flat timing, clock insertion and skew, scan shift, four-state reset, floorplan targets of both routed layouts, and the smallest slew and capacitance margins of each level at slow (`make electrical-margins`) |
| `make antenna-strict` | the kit's antenna deck read strictly on both levels' GDS: every gate over a ratio of 200 with its instance, failing beyond 220 (about 15 minutes) |
| `make handoff`, `make handoff-trial` | the hand-off views in build/handoff, and the top timed from them alone |
| `make pictures` | the layout pictures in runs/pictures |

`build/` holds every result and can be removed at any time.
