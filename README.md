# Atria-ICS

Atria-ICS is the switch-state-indexed inverse cache solver of a power-electronics
hardware-in-the-loop chip, in IHP SG13G2. Every simulation step the
model engine sends a 24-bit switch state and sixteen 16-bit node currents, and
the block returns sixteen 24-bit node voltages: the cached inverse of the
16-node conductance matrix times the current vector. A miss is solved from the
fallback inverse in slot 0 while a Gauss-Jordan engine rebuilds the missing
inverse in the background. The design has a top level (`atria_ics`) and four
identical hardened solve partitions (`solve_part`), with 19 SRAMs in all. The
specification asks for 115 MHz (8.695 ns) at the slow corner. Release 2.0.1
is closed at 125 MHz (8.000 ns), the faster grade, with every other target
as before.

![atria_ics as routed: partitions blue, tag SRAM teal, stamp SRAM purple, work SRAM magenta, partition pins red, the block's own pins black, cells orange, buffers green, spare islands yellow; release 2.0.1 (run signoff-atria_ics-10)](runs/pictures/atria_ics_routed.png)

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

## Release 2.0.1

Release 2.0.1 is release 2.0 with two repairs of the top's RTL, laid out
again and signed off at both levels at 125 MHz (8.000 ns). Both repairs
make the block do what the specification already required:

- A miss in the `clk` cycle in which a ring stamp write is granted, with
  the engine idle, no longer starts a rebuild. In 2.0 that rebuild read the
  new word beside the old ones and cached the inverse of a matrix that
  never existed, which every later step on the state then hit until the
  next flush. Now the write wins, and the miss is solved from slot 0 and
  starts nothing (Atria-ICS interface, "Where requests meet").
- While `rst_n` is low, status reads flush running and stamps changed as
  1, and the mailbox is busy from the assertion of `rst_n` until the second
  `ring_clk` edge after its release, so an update for a core in reset is
  ignored and sets update dropped. In 2.0 step 1 of the start-up passed
  during a held core reset, and a base word written then was lost with no
  flag left set (specification and plan, "Resets and the mailbox").

Flat timing now judges setup and hold at both corners in each mode; in 2.0
the flat hold figure was the fast corner's alone. The partition's RTL is
unchanged, and its layout came out identical to 2.0's, stage by stage
(`make base-check` against release 2.0's list). The floorplan, pins, spares,
diodes, supply feed and flow are 2.0's.

Behaviour is 1.2's except in the two repaired cases. `make lockstep` runs
this RTL beside release 1.2's (tests/reference/rtl_1.2) on long random
traffic and compares every output port in every cycle in `func`; at 64cf45f
it compared 1,901,812 `clk` cycles over six seeds with no mismatch, and
counters inside both designs show that the traffic met neither repaired
case. `make lockstep-repaired` holds a core reset during ring traffic and
passes only if the two designs part there. The top's extra bench (`make
extra-bench-top`) tests both repairs at the ports and fails on 1.2's RTL
(`make extra-bench-top-old`). The eqy proof against 1.2 no longer applies,
since the two RTLs now differ on purpose.

`make signoff THREADS=8 RECORD=1` from an empty build folder in a fresh
clone of ab76374 (record "Release 2.0.1", 80 minutes on this kind of
machine, exit status 0) gave SIGNOFF PASS for `solve_part` (run
`signoff-solve_part-12`, 28 checks) and `atria_ics` (`signoff-atria_ics-10`,
29 checks), the grade's goals among them, and every one of the project's
checks passed (`flat-10`). On the same
build `signoff run --release` passes at both levels, the hand-off views
time the top within 4 ps of its sign-off (`make handoff-trial`, against 2%
of 8.000 ns), and the strict antenna reading finds no gate over 200 at
either level. Release 2.0.1 is the design and flow of ab76374 and its
records, tagged `v2.0.1`.

## Targets and results

Every figure comes from the run of record of release 2.0.1 (`make signoff
THREADS=8 RECORD=1` from an empty build folder at ab76374; runs
`signoff-solve_part-12`, `signoff-atria_ics-10` and `flat-10`; record
"Release 2.0.1"), unless the row names another run. The grade's column is
what the release is held to beside the specification's. Release 2.0's
figures are in its tag's README and beside these in the record "Release
2.0.1". Run names and their records are listed on the Runs page in runs/.

| Target | Specification (115 MHz) | 125 MHz grade | Measured | Run |
|---|---|---|---|---|
| Core clock, setup at slow 1.08 V 125 C | 8.695 ns, WNS >= 0 | 8.000 ns, WNS >= 0 | at 8.000 ns: partition +0.276 ns, top +0.198 ns, flat +0.200 ns | `signoff-solve_part-12`, `signoff-atria_ics-10`, `flat-10` |
| Hold at every corner, uncertainty 50 ps | WNS >= 0 | same | partition +0.054 ns, top +0.105 ns (each level's worst corner); flat +0.288 ns at slow and +0.067 ns at fast | same runs |
| Scan shift mode, both clocks 25 MHz | WNS >= 0 | same | flat setup +2.761 ns at slow; hold +0.288 ns at slow, +0.067 ns at fast | `flat-10` |
| Clock insertion, pin to every flop and SRAM | <= 5.1 ns over both levels | same | 2.832 ns at slow: partition pins 0.920 ns (budget 1.2), 1.812 ns inside a partition (budget 2.0) | `flat-10` clock report |
| Clock skew over both levels | <= 0.8 ns | same | 0.589 ns at slow | `flat-10` clock report |
| Port budgets | in 3.5 ns, out 4.3 ns, ring 20 ns | same, in ns | held by the SDC at 8.000 ns; `sdc` and `constrained` pass at both levels | `signoff-solve_part-12`, `signoff-atria_ics-10` |
| Partition utilization | 54% +- 1 | same | 54.1% on the routed partition, spares and diodes included | `signoff-solve_part-12` |
| Outline, fixed at RTL freeze | locked goals 8,458,100 and 1,652,400 um2 | same | top 3,668.16 x 2,305.80 um, partition 1,784.16 x 926.10 um; `goals` passes | same runs |
| Layers | signals Metal1 to Metal5 | same | both levels pass `routing` | same runs |
| Static IR drop | <= 1.5% per level | same | top 0.564% (6.77 mV) fed at the strap ends, partition 0.087% | same runs |
| DRC, LVS, antenna | clean | same | `signoff` clean at both levels; the strict antenna reading finds no gate over 200 in either GDS (release 2.0: two at 200.4 at the top) | same runs, `make antenna-strict` on the same build |
| Slew and capacitance | within Liberty's limits | same | smallest margins left at slow: slew 33.0% (partition) and 31.4% (top), capacitance 63.1% and 23.6% | `make electrical-margins` on the same build |
| Latency, no contention | <= 14 + 64/lanes = 30 | 27 cycles, locked | 27 cycles (2 lanes 43, 8 lanes 20) | bench of `signoff-atria_ics-10`, `make lanes` |
| Throughput on hits | one solve per 64/lanes = 16 cycles | same | 16 (2 lanes 32, 8 lanes 8) | same |
| Behaviour against release 1.2 | | cycle for cycle at every port but for the two repairs | lockstep bench: 6 seeds, 1,901,812 `clk` cycles, no mismatch, no repaired case met; a held core reset parts the two designs; the top's extra bench fails on 1.2's RTL in both repaired cases | `make lockstep`, `make lockstep-repaired`, `make extra-bench-top-old` at 64cf45f |
| Size | about 15,000 cells a partition and at the top | same | 14,310 and 13,998 logic cells at synthesis; 18,531 cells a partition and 23,046 at the top after the ECOs (ties and diodes included, fill left out), with 144 spares at each level, none used | synthesis, final netlists of the same build |
| Power, workload, typical | reported | at 125 MHz | top with its partitions 41.76 mW, one partition 6.23 mW | same runs |
| Bench, coverage, mutants | every run passes, 90% lines and branches, 26/30 and 14/20 | same | the bench passes; top 99.5% lines and 98.4% branches, partition 100% and 100%; mutants top 27/30 and 19/20, partition 27/30 and 18/20 | `signoff-atria_ics-10`, `signoff-solve_part-12` |
| Release bars | `signoff run --release` passes | same | SIGNOFF PASS at both levels (`solve_part` 29 checks, `atria_ics` 30); hand-off trial from the hand-off views within 4 ps of sign-off (limit 0.160 ns) | same build |

## Closed and open

Closed in release 2.0.1: a miss no longer starts a rebuild in the cycle of a
stamp write's grant, no update is taken for a core in reset and status
reads the core's reset values while it is in reset, and flat timing judges
hold at the slow corner. Release 2.0 closed the 125 MHz grade, release 1.2
the discarded rebuild, and release 1.1 the reproducible sign-off, the
partition's input diodes, the supply feed and the spares.

Open items:

- Mutants: the locked bench leaves 3 of the partition's 30 (3, 8, 27) and
  2 of its 20 (99, 110), and 4 of the top's (6, 15 and 32 of 30, and 97 of
  20). The partition's extra bench catches survivors 3 and 110, and the
  top's extra bench catches 97; neither is part of the locked bench, so
  `signoff` counts only the locked bench's. Both extra benches
  (tests/extra_bench/part_tb.sv and top_tb.sv) are proposed for the locked
  bench. For the other survivors the verification plan gives why no port
  shows them. That is reasoning, not a proof.
- The top's extra bench: `stamp_race` finds the grant edge only by its
  sweep, since on the repaired RTL that edge gives the same outcome as an
  earlier write; `reset_startup` never reached the outcome where a dropped
  bit is reported, and it proves only the two words it changes to be
  written again, since the simulation's SRAMs keep their words through a
  core reset.
- Lockstep: the random traffic is mostly misses (about four to one), it met
  neither repaired case, the bench is two-state and starts every register
  and SRAM word at 0, most seeds run `ring_clk` faster than 25 MHz, and
  `scan_out` and shift mode are not compared. The eqy proof against 1.2
  passed for 2.0 but cannot pass now, since the designs differ by design;
  it stops while partitioning on the mailbox's new input.
- The closure ECO: a version that skipped the router in a round with no
  change lost most of the wire capacitance at its second extraction. The
  router runs in every round; the cause was not found.
- Wire estimates: only the global route's per-layer figures are fitted; the
  placement estimates keep the platform's.
- The top's least capacitance margin fell to 23.6% (a stamp SRAM output)
  from 40.2% in 2.0; it was not traced further.
- DRC ran without the density rules (`signoff` notes "density was not
  checked"), and the block carries no metal fill. The kit's SRAMs and the
  partitions are black boxes at the top's DRC, each checked in its own run.
- The bench does not test a fallback build command during a faulted
  rebuild, a flush in the cycle of the discarding write, the LRU bit after a
  discard (no port shows it) or the refill words of a discarded rebuild.
- The hand-off SPEF is the flow's own extraction, and its stand-alone
  constraints fix one reference pin for all corners.
- `lock` runs only in the project's own checkout. In CI and in a clone
  elsewhere `signoff` reports it as not applicable, and `signoff lock` in the
  checkout passes.
- The locked power limits of release 2.1 (30% below 2.0's power) are in
  signoff/ but no configuration includes them; this release does not reduce
  power and would fail them (41.76 mW against 28.9 mW at the top).
- No locked limit misstates the requirements and no tool fault was met, so
  signoff/pending is empty.

## Earlier releases

Each release is tagged, and its README gives its own figures. A checkout
with no tags has them as commits: `v1.0` is 197170d, `v1.1` 1a796b8,
`v1.2` 990ae15 and `v2.0` b3ba903.

- Release 2.0 (the 125 MHz grade, before the two repairs): check out `v2.0`
  and run `make signoff THREADS=8 RECORD=1` with `build/` empty. Its
  partition is the same as 2.0.1's.

- Release 1.2 is release 1.1's layout with a metal-only ECO on its top's
  spares, which discards a rebuild through a non-positive pivot. Check out
  `v1.2` and run `make signoff THREADS=8 RECORD=1` with `build/` empty: it
  builds release 1.1's base, holds it to release 1.1's stage checksums,
  applies the ECO (build/eco1) and signs off the partition, 1.1's top and
  the ECO'd top (about 3 hours 15 minutes on this kind of machine). Its RTL
  is eco/eco1.patch on top of the tag's rtl/.
- Release 1.1 (reproducible sign-off, diodes in the partition, the supply
  fed at the strap ends, spare islands): check out `v1.1` and run `make
  signoff THREADS=8 RECORD=1` with `build/` empty (76 minutes). Its
  partition's mirroring could come out either way from run to run, so a
  rebuild can differ from the release from the partition's place.odb on.
- Release 1.0: check out `v1.0` and run the same command. Its sign-off did
  not reproduce on another machine (two work SRAM address pins over their
  slew limit).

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
Verilator, Icarus Verilog, KLayout, and the IHP SG13G2 kit under `$PDK_ROOT`. `eqy` is needed only for `make lockstep-formal`.
`rumur` (Debian) is needed only for `make model`, and pytest for the model
tests (`.ci/run` installs it).

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants through `signoff`, the partition's extra bench on its RTL and surviving mutants, the top's extra bench on its RTL, on release 1.2's and on a surviving mutant, the lockstep comparison with release 1.2, its failing case and the held core reset where the two part, model tests, lint, the partition through placement with its flow and floorplan checks, early constraint checks on both levels, and the workload at 2 and 8 lanes (about 10 minutes with `make -j3`) |
| `make lockstep`, `make lockstep-bad` | this RTL beside release 1.2's on six random seeds, every output port but `scan_out` compared in every cycle in `func`, and the same bench failing on a copy with `ob_valid` delayed by a cycle |
| `make lockstep-repaired` | a core reset held during ring traffic, where this RTL and 1.2's must part, with the repaired cases counted |
| `make lockstep-formal` | the eqy proof of an RTL against release 1.2's, registers matched by name (outside CI, about 30 minutes); it passed for 2.0 and cannot pass on this RTL |
| `make lockstep-reference` | tests/reference/rtl_1.2 made again from `v1.2` and compared with the committed copy |
| `make extra-bench`, `make extra-bench-mutants` | the partition's own bench (tests/extra_bench) on its RTL, and on each surviving mutation in tests/cases/mutants |
| `make extra-bench-top`, `make extra-bench-top-old`, `make extra-bench-top-mutant` | the top's own bench (tests/extra_bench/top_tb.sv) on its RTL, on release 1.2's and on the top's surviving mutant 97, where it must fail |
| `make bench` | the top-level testbench under `signoff` |
| `make lanes` | the workload at 2 and 8 lanes, held to the throughput and latency goals |
| `make model` | the Murphi models of the cache protocol (outside CI) |
| `make place-solve_part`, `make place-atria_ics` | each level through placement |
| `make eco-solve_part`, `make eco-atria_ics` | each level's ECO on its routed layout: at the top a clock trim of the partition pins first, then buffers beside SRAM pins, setup sizing, and hold, slew and capacitance repair on the extracted parasitics, a second extraction of its own routing and a last setup and hold repair on it, and at the top a fresh route of any net still over the antenna rule |
| `make gds-solve_part`, `make gds-atria_ics` | each level to GDS |
| `make signoff` | every level from the checkout to GDS, `signoff` on the partition beside the top's flow, then `signoff` on the top and the project's own checks (`RECORD=1` records the figures in runs/signoff.csv) |
| `make base-check` | a build against a release's checksum list (release 2.0.1's by default), stage by stage: databases by their layout fingerprints, GDS, views and netlists by checksum, naming the first that differs (`BASE_BUILD`, `BASE_LIST`, `BASE_UPTO`) |
| `make signoff-scripts` | the project's own checks: flat timing, clock insertion and skew, scan shift, four-state reset, floorplan targets of both routed layouts, and the smallest slew and capacitance margins of each level at slow (`make electrical-margins`); `USED_SPARES=FILE` gives them the list of the top's spares that an ECO has taken |
| `make antenna-strict` | the kit's antenna deck read strictly on both levels' GDS: every gate over a ratio of 200 with its instance, failing beyond 220 (about 15 minutes) |
| `make handoff`, `make handoff-trial` | the hand-off views in build/handoff, and the top timed from them alone |
| `make pictures` | the layout pictures in runs/pictures |

`build/` holds every result and can be removed at any time.
