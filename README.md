# Atria-ICS

Atria-ICS is the switch-state-indexed inverse cache solver of a power-electronics
hardware-in-the-loop chip, in IHP SG13G2. Every simulation step the
model engine sends a 24-bit switch state and sixteen 16-bit node currents, and
the block returns sixteen 24-bit node voltages: the cached inverse of the
16-node conductance matrix times the current vector. A miss is solved from the
fallback inverse in slot 0 while a Gauss-Jordan engine rebuilds the missing
inverse in the background. The design has a top level (`atria_ics`) and four
identical hardened solve partitions (`solve_part`), with 19 SRAMs in all. The
specification asks for 115 MHz (8.695 ns) at the slow corner. Release 2.0 is
closed at 125 MHz (8.000 ns), the faster grade, with every other target as
before.

![atria_ics as routed: partitions blue, tag SRAM teal, stamp SRAM purple, work SRAM magenta, partition pins red, the block's own pins black, cells orange, buffers green, spare islands yellow; release 2.0 (run signoff-atria_ics-9)](runs/pictures/atria_ics_routed.png)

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

## Release 2.0

Release 2.0 is the same block with the same behaviour, cycle for cycle at
every port, as release 1.2, laid out afresh and closed with `clk` at
8.000 ns (125 MHz) at slow, 1.08 V, 125 C. The RTL carries 1.2's discarded
rebuild as ordinary logic: the flip-flop that holds the fault of the
current rebuild is an ordinary scanned register of the engine, where 1.2
built it from a spare. The partition's RTL is unchanged. Both SDCs, the
design files' `clk` and synthesis's delay target are at 8.000 ns, the
crossing and reset bounds of one core cycle are 8.000 ns, and the
partition's reset budget is 3.8 ns (Atria-ICS specification and plan, "The
125 MHz grade"). Both sign-off configurations include the grade's limits
(period at most 8.000 ns, latency 27 cycles) beside the specification's,
whose period of 8.695 ns is the longest allowed, so one run per level shows
both bins.

What changed in the layout. The floorplan, pins, spares, input diodes,
supply feed and the placement's mirroring stage are release 1.1's. The
trial at 8.000 ns (record "Trial at 8.000 ns") found that the flow, once it
repairs against 8.000 ns, leaves no class that needs new RTL or a new
floorplan. Two changes of the flow close the grade's margin:

- The global route's wire estimates are fitted to sign-off's extraction
  (0.44 ohm/um on every routing layer and 20 ohm a via, where the platform
  had up to 2.5 ohm/um and 2 ohm). The top's clock now reads within
  0.03 ns of extraction at global route instead of 0.6 ns late (record
  "Wire estimates calibrated").
- The closure ECO of each level extracts its own routing again and repairs
  setup and hold once more on real wires, so that its buffers and resized
  cells are no longer timed on nets without wires.

Behaviour is 1.2's. `make lockstep` runs this RTL beside release 1.2's
(tests/reference/rtl_1.2, made from `v1.2` by scripts/reference_rtl.py) on
long random traffic and compares every output port in every cycle in
`func`; it fails on a copy with one output delayed by a cycle
(`make lockstep-bad`). At 2833670 it compared 1,901,812 `clk` cycles over six seeds with no
mismatch, and the eqy proof of the RTL against 1.2's, registers matched by
name, passed in 32 minutes (`make lockstep-formal`, outside CI).

`make signoff THREADS=8 RECORD=1` from an empty build folder at 06e6d85
(record "Release 2.0", 222 minutes on this kind of machine, exit
status 0) gave SIGNOFF PASS for `solve_part` (run `signoff-solve_part-11`,
28 checks) and `atria_ics` (`signoff-atria_ics-9`, 29 checks), the
grade's goals among them, and every one of the project's checks passed at
8.000 ns (`flat-9`). On the same build `signoff run --release` passes at
both levels, the hand-off views time the top within 4 ps of its
sign-off (`make handoff-trial`, against 2% of 8.000 ns), and the strict
antenna reading finds no gate over 200 in the partition and 2 at the top,
none over 220. Release 2.0 is the design and flow of 06e6d85 and its
records, tagged `v2.0`.

## Targets and results

Every figure comes from the run of record of release 2.0 (`make signoff
THREADS=8 RECORD=1` from an empty build folder at 06e6d85; runs
`signoff-solve_part-11`, `signoff-atria_ics-9` and `flat-9`; record
"Release 2.0"), unless the row names another run. The grade's column is
what release 2.0 is held to beside the specification's. Release 1.2's
figures are in its tag's README and, by class of path, in the record
"Release 2.0". Run names and their records are listed on the Runs page in
runs/.

| Target | Specification (115 MHz) | 125 MHz grade | Measured | Run |
|---|---|---|---|---|
| Core clock, setup at slow 1.08 V 125 C | 8.695 ns, WNS >= 0 | 8.000 ns, WNS >= 0 | at 8.000 ns: partition +0.276 ns, top +0.179 ns, flat +0.179 ns | `signoff-solve_part-11`, `signoff-atria_ics-9`, `flat-9` |
| Hold at every corner, uncertainty 50 ps | WNS >= 0 | same | partition +0.054 ns, top +0.074 ns, flat +0.067 ns | same runs |
| Scan shift mode, both clocks 25 MHz | WNS >= 0 | same | flat setup +2.504 ns, hold +0.067 ns | `flat-9` |
| Clock insertion, pin to every flop and SRAM | <= 5.1 ns over both levels | same | 2.716 ns at slow: partition pins 0.904 ns (budget 1.2), 1.812 ns inside a partition (budget 2.0) | `flat-9` clock report |
| Clock skew over both levels | <= 0.8 ns | same | 0.539 ns at slow | `flat-9` clock report |
| Port budgets | in 3.5 ns, out 4.3 ns, ring 20 ns | same, in ns | held by the SDC at 8.000 ns; `sdc` and `constrained` pass at both levels | `signoff-solve_part-11`, `signoff-atria_ics-9` |
| Partition utilization | 54% +- 1 | same | 54.1% on the routed partition, spares and diodes included | `signoff-solve_part-11` |
| Outline, fixed at RTL freeze | locked goals 8,458,100 and 1,652,400 um2 | same | top 3,668.16 x 2,305.80 um, partition 1,784.16 x 926.10 um; `goals` passes | same runs |
| Layers | signals Metal1 to Metal5 | same | both levels pass `routing` | same runs |
| Static IR drop | <= 1.5% per level | same | top 0.558% (6.70 mV) fed at the strap ends, partition 0.087% | same runs |
| DRC, LVS, antenna | clean | same | `signoff` clean at both levels; the strict antenna reading finds no gate over 200 in the partition's GDS (release 1.2: 4) and two gate polygons at 200.4 at the top, both of one flip-flop of the ring's flag synchronizer, none over 220 | same runs, `make antenna-strict` on the same build |
| Slew and capacitance | within Liberty's limits | same | smallest margins left at slow: slew 33.0% (partition) and 37.0% (top), capacitance 63.1% and 40.2% | `make electrical-margins` on the same build |
| Latency, no contention | <= 14 + 64/lanes = 30 | 27 cycles, locked | 27 cycles (2 lanes 43, 8 lanes 20) | bench of `signoff-atria_ics-9`, `make lanes` |
| Throughput on hits | one solve per 64/lanes = 16 cycles | same | 16 (2 lanes 32, 8 lanes 8) | same |
| Behaviour against release 1.2 | | cycle for cycle at every port | lockstep bench: 6 seeds, 1,901,812 `clk` cycles, no mismatch; eqy proof of the RTL against 1.2's passed (14,785 partitions, outside CI) | `make lockstep`, `make lockstep-formal` at 2833670 |
| Size | about 15,000 cells a partition and at the top | same | 14,310 and 14,095 logic cells at synthesis; 18,531 logic and buffer cells a partition and 23,495 at the top after the ECOs, with 144 spares at each level, none used | synthesis, stage logs of the same build |
| Power, workload, typical | reported | at 125 MHz | top with its partitions 41.24 mW (release 1.2 at 115 MHz: 38.42 mW), one partition 6.23 mW (5.76 mW) | same runs |
| Bench, coverage, mutants | every run passes, 90% lines and branches, 26/30 and 14/20 | same | the bench passes; top 99.5% lines and 98.4% branches, partition 100% and 100%; mutants top 27/30 and 20/20, partition 27/30 and 18/20 | `signoff-atria_ics-9`, `signoff-solve_part-11` |
| Release bars | `signoff run --release` passes | same | SIGNOFF PASS at both levels (`solve_part` 29 checks, `atria_ics` 30); hand-off trial from the hand-off views within 4 ps of sign-off (limit 0.160 ns) | same build |

## Closed and open

Closed in release 2.0: the block meets 8.000 ns at both levels and flat,
with every other target of the specification as before; the RTL carries
1.2's change as ordinary logic and behaves as 1.2's at every port in the
lockstep comparison and the formal proof; the global route's wire estimates
follow the extraction (the clock within 0.03 ns, where it read 0.4 to
0.6 ns late); the closure ECO repairs on its own extracted wires; a later
metal-only change compares its base with the release's list by GDS, views,
netlists and layout fingerprints (`make base-check`, against
runs/release-2.0/checksums.txt), so the base check's open row of 1.2 is
gone. Release 1.2 closed the discarded rebuild, and release 1.1 the
reproducible sign-off, the partition's input diodes, the supply feed and
the spares.

Open items:

- Mutants: the locked bench leaves 3 of the partition's 30 (3, 8, 27) and
  2 of its 20 (99, 110), and 3 (6, 15 and 32) of the top's. The partition's extra bench (tests/extra_bench) catches
  survivors 3 and 110; it is not part of the locked bench, so `signoff`
  counts only the locked bench's 27 of 30 and 18 of 20. For the others the
  verification plan gives why no port shows them. That is reasoning, not a
  proof. The extra bench checks the latency at 4 lanes only.
- Lockstep: the random traffic is mostly misses (about four to one), the
  bench is two-state and starts every register and SRAM word at 0, most
  seeds run `ring_clk` faster than 25 MHz, and `scan_out` and shift mode
  are not compared. The proof pairs registers by name, so a change that
  renames or retimes registers can leave it undecided, and its failing case
  reaches "no proof" (eqy stops on the delayed copy), not a proven
  mismatch. It takes 32 minutes and is outside CI.
- The closure ECO: a version that skipped the router in a round with no
  change lost most of the wire capacitance at its second extraction. The
  router now runs in every round; the cause was not found.
- Wire estimates: only the global route's per-layer figures are fitted; the
  placement estimates keep the platform's. At global route the fitted
  figures read the partition's setup 0.2 ns pessimistic against sign-off,
  and the top's signal paths were not compared.
- DRC ran without the density rules (`signoff` notes "density was not
  checked"), and the block carries no metal fill. The kit's SRAMs and the
  partitions are black boxes at the top's DRC, each checked in its own run.
- The bench does not test a fallback build command during a faulted
  rebuild, a flush in the cycle of the discarding write, the LRU bit after a
  discard (no port shows it) or the refill words of a discarded rebuild.
  The lockstep comparison runs such cases at random against release 1.2
  but checks only that both agree.
- The hand-off SPEF is the flow's own extraction, and its stand-alone
  constraints fix one reference pin for all corners.
- `lock` runs only in the project's own checkout. In CI and in a clone
  elsewhere `signoff` reports it as not applicable, and `signoff lock` in the
  checkout passes.
- No locked limit misstates the requirements and no tool fault was met, so
  signoff/pending is empty.


## Earlier releases

Each release is tagged, and its README gives its own figures. A checkout
with no tags has them as commits: `v1.0` is 197170d, `v1.1` 1a796b8 and
`v1.2` 990ae15.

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
| `make ci` | the test command: lock, design, bench, coverage and mutants through `signoff`, the partition's extra bench on its RTL and surviving mutants, the lockstep comparison with release 1.2 and its failing case, model tests, lint, the partition through placement with its flow and floorplan checks, early constraint checks on both levels, and the workload at 2 and 8 lanes (about 10 minutes with `make -j3`) |
| `make lockstep`, `make lockstep-bad` | this RTL beside release 1.2's on six random seeds, every output port but `scan_out` compared in every cycle in `func`, and the same bench failing on a copy with `ob_valid` delayed by a cycle |
| `make lockstep-formal` | the eqy proof of this RTL against release 1.2's, registers matched by name (outside CI, about 30 minutes) |
| `make lockstep-reference` | tests/reference/rtl_1.2 made again from `v1.2` and compared with the committed copy |
| `make extra-bench`, `make extra-bench-mutants` | the partition's own bench (tests/extra_bench) on its RTL, and on each surviving mutation in tests/cases/mutants |
| `make bench` | the top-level testbench under `signoff` |
| `make lanes` | the workload at 2 and 8 lanes, held to the throughput and latency goals |
| `make model` | the Murphi models of the cache protocol (outside CI) |
| `make place-solve_part`, `make place-atria_ics` | each level through placement |
| `make eco-solve_part`, `make eco-atria_ics` | each level's ECO on its routed layout: at the top a clock trim of the partition pins first, then buffers beside SRAM pins, setup sizing, and hold, slew and capacitance repair on the extracted parasitics, a second extraction of its own routing and a last setup and hold repair on it, and at the top a fresh route of any net still over the antenna rule |
| `make gds-solve_part`, `make gds-atria_ics` | each level to GDS |
| `make signoff` | every level from the checkout to GDS, `signoff` on the partition beside the top's flow, then `signoff` on the top and the project's own checks (`RECORD=1` records the figures in runs/signoff.csv) |
| `make base-check` | a build against a release's checksum list (release 2.0's by default), stage by stage: databases by their layout fingerprints, GDS, views and netlists by checksum, naming the first that differs (`BASE_BUILD`, `BASE_LIST`, `BASE_UPTO`) |
| `make signoff-scripts` | the project's own checks: flat timing, clock insertion and skew, scan shift, four-state reset, floorplan targets of both routed layouts, and the smallest slew and capacitance margins of each level at slow (`make electrical-margins`); `USED_SPARES=FILE` gives them the list of the top's spares that an ECO has taken |
| `make antenna-strict` | the kit's antenna deck read strictly on both levels' GDS: every gate over a ratio of 200 with its instance, failing beyond 220 (about 15 minutes) |
| `make handoff`, `make handoff-trial` | the hand-off views in build/handoff, and the top timed from them alone |
| `make pictures` | the layout pictures in runs/pictures |

`build/` holds every result and can be removed at any time.
