# Atria-ICS

Atria-ICS is the switch-state-indexed inverse cache solver of a power-electronics
hardware-in-the-loop chip, in IHP SG13G2 at 115 MHz. Every simulation step the
model engine sends a 24-bit switch state and sixteen 16-bit node currents, and
the block returns sixteen 24-bit node voltages: the cached inverse of the
16-node conductance matrix times the current vector. A miss is solved from the
fallback inverse in slot 0 while a Gauss-Jordan engine rebuilds the missing
inverse in the background. The design has a top level (`atria_ics`) and four
identical hardened solve partitions (`solve_part`), with 19 SRAMs in all.

LAYOUT_PICTURE

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, and the review findings with their tests are in
doc/design_review.rst.

## Targets and results

TARGETS_TABLE

## Building

The project needs the installed tools of the chip machine: `signoff` (the
project's sign-off command), Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, and the IHP SG13G2 kit under `$PDK_ROOT`.
`rumur` (Debian) is needed only for `make model`.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, mutants and lock through `signoff`, model tests, the partition through global placement, early constraint checks on both levels, and the floorplan check |
| `make bench` | the top-level testbench runs under Verilator |
| `make lanes` | the workload at 2 and 8 lanes, held to the throughput and latency goals |
| `make model` | the Murphi models of the cache protocol (outside CI) |
| `make place-solve_part`, `make place-atria_ics` | each level through placement |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` and the project's own checks (hours) |

`build/` holds every result and can be removed at any time.
