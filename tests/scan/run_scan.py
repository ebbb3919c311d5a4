#!/usr/bin/env python3
"""Scan shift simulation of the top and partition netlists in Icarus."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
from used_spares import UsedSpareError, mismatches, netlist_instances, read_list  # noqa: E402

PARTITIONS = ["u_part0", "u_part1", "u_part2", "u_part3"]
CHAIN_LINE = re.compile(r"scan chain (\d+): (\d+) own flops, ends on (.+)$")
RESULT_LINE = re.compile(r"chain (\d+) length (\d+) compared (\d+) mismatches (\d+) unknown (\d+)$")
RESET_NET = re.compile(r"\.RESET_B\(\s*(\\\S+ |[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+)\s*\)")


def fail(message):
    print(f"scan sim FAIL: {message}")
    sys.exit(1)


def flow_chains(log):
    """Own flops of each chain, as the flow's stitching reported them."""
    if not log.is_file():
        fail(f"no flow log at {log}")
    chains = {}
    for line in log.read_text().splitlines():
        match = CHAIN_LINE.search(line)
        if match:
            chains[int(match[1])] = int(match[2])
    if not chains:
        fail(f"{log} reports no scan chain")
    return chains


def passes(settings):
    """Partition chains that each top chain passes through."""
    text = settings.read_text()
    match = re.search(r"^set scan_passes \{([^}]*)\}", text, re.M)
    if not match:
        fail(f"{settings} sets no scan_passes")
    words = match[1].split()
    if len(words) % 3:
        fail(f"cannot read scan_passes in {settings}")
    return [(int(words[i]), words[i + 1], int(words[i + 2])) for i in range(0, len(words), 3)]


def reset_nets(netlist, prefixes):
    """Hierarchical names of every net on a flip-flop reset pin."""
    text = netlist.read_text()
    connections = RESET_NET.findall(text)
    if len(connections) != text.count(".RESET_B("):
        fail(f"cannot read every reset pin connection in {netlist}")
    # Spare flops are held in reset by a tie cell, so their nets are left out
    names = {net for net in connections if "'" not in net and not net.lstrip("\\").startswith("spare_")}
    if not names:
        fail(f"{netlist} has no flip-flop reset pin on a net")
    return [f"{prefix}.{name}" for prefix in prefixes for name in sorted(names)]


def reference(net):
    """A net name as a hierarchical reference takes it: an escaped name ends at a space."""
    return f"{net} " if net.startswith("\\") else net


def used_flops(netlist, listing):
    """Used spare flops of the top: their reset nets, and faults if one sits in a chain or has no reset net."""
    try:
        spares = read_list(listing)
        instances = netlist_instances(netlist, "atria_ics")
    except UsedSpareError as error:
        fail(str(error))
    misses = mismatches(spares, {name: instance.cell for name, instance in instances.items()})
    if misses:
        fail(f"{netlist}: " + "; ".join(misses))

    # Loads of each net, by instance and pin
    loads = {}
    for name, instance in instances.items():
        for pin, net in instance.pins.items():
            loads.setdefault(net, []).append((name, pin))

    nets, lines, failures = [], [], []
    for spare in spares:
        if not spare.cell.startswith("sg13g2_df"):
            continue
        pins = instances[spare.instance].pins
        chained = [pin for pin in ("SCD", "SCE") if pins.get(pin)]
        queue = [pins.get(pin) for pin in ("Q", "Q_N") if pins.get(pin)]
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("scan_out["):
                chained.append(net)
            for name, pin in loads.get(net, []):
                cell = instances[name].cell
                if re.match(r"sg13g2_(buf|dlygate4sd\d)_\d+$", cell) and pin == "A":
                    queue.append(instances[name].pins.get("X", ""))
                elif pin == "SCD" or pin.startswith("scan_in"):
                    chained.append(f"{name}/{pin}")
        if chained:
            failures.append(f"used spare flop {spare.instance} sits in a scan chain at {', '.join(chained)}")
            continue
        reset = pins.get("RESET_B", "")
        if not reset or "'" in reset:
            failures.append(f"used spare flop {spare.instance} has its reset on '{reset}', not on a net")
            continue
        nets.append(f"dut.{reference(reset)}")
        lines.append(f"used spare flop {spare.instance} ({spare.cell}, {spare.use}): outside the scan chains, "
                     f"reset net {reset} watched")
    return nets, lines, failures


def patched(netlist, script, out):
    """A copy of the netlist with a sed script applied, which must change it."""
    copy = out / netlist.name
    shutil.copyfile(netlist, copy)
    subprocess.run(["sed", "-i", "-f", str(script), str(copy)], check=True)
    if copy.read_text() == netlist.read_text():
        fail(f"{script} changed nothing in {netlist}")
    return copy


def run(command, log, timeout):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s, see {log}")
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    if result.returncode:
        fail(f"{command[0]} stopped with exit code {result.returncode}, see {log}")
    return log.read_text().splitlines()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", type=Path, default=ROOT / "build/atria_ics/final.v")
    parser.add_argument("--part-netlist", type=Path, default=ROOT / "build/solve_part/eco/final.v")
    parser.add_argument("--top-log", type=Path, default=ROOT / "build/atria_ics/logs/place.log")
    parser.add_argument("--part-log", type=Path, default=ROOT / "build/solve_part/logs/place.log")
    parser.add_argument("--settings", type=Path, default=ROOT / "flow/settings_atria_ics.tcl")
    parser.add_argument("--out", type=Path, default=ROOT / "build/checks/scan")
    parser.add_argument("--patches", type=Path, help="folder of sed scripts for copies of the netlists, "
                        "atria_ics.sed for the top and solve_part.sed for the partition")
    parser.add_argument("--used-spares", type=Path, help="list of the top's spares that an ECO has taken, "
                        "'instance cell use' a line")
    parser.add_argument("--label", default="")
    parser.add_argument("--margin", type=int, default=128, help="bits compared past the longest chain")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    for path in (args.top_netlist, args.part_netlist, args.settings):
        if not path.is_file():
            fail(f"no {path}")
    args.out.mkdir(parents=True, exist_ok=True)
    if args.patches:
        scripts = {script.stem: script for script in args.patches.glob("*.sed")}
        if not scripts or set(scripts) - {"atria_ics", "solve_part"}:
            fail(f"{args.patches} holds no sed script, or one for an unknown level")
        if "atria_ics" in scripts:
            args.top_netlist = patched(args.top_netlist, scripts["atria_ics"], args.out)
        if "solve_part" in scripts:
            args.part_netlist = patched(args.part_netlist, scripts["solve_part"], args.out)

    # Chain lengths the flow expects
    top_chains = flow_chains(args.top_log)
    part_chains = flow_chains(args.part_log)
    expected = dict(top_chains)
    for chain, instance, part_chain in passes(args.settings):
        if part_chain not in part_chains:
            fail(f"chain {chain} passes partition chain {part_chain}, which the partition log does not report")
        expected[chain] = expected.get(chain, 0) + part_chains[part_chain]
    if sorted(expected) != list(range(7)):
        fail(f"the flow reports chains {sorted(expected)}, not 0 to 6")

    # Cell models from Liberty. The clock gates have no function there and
    # come from the bench models.
    liberty = Path(os.environ.get("FLOW_HOME", "")) / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    if not liberty.is_file():
        fail(f"no cell Liberty at {liberty}")
    cells = args.out / "cells.v"
    run(["yosys", "-q", "-l", str(args.out / "cells.log"), "-p",
         f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"],
        args.out / "yosys.log", 600)

    # Reset pins of both levels. A used spare flop's reset net is watched
    # even where it still has a spare's name.
    nets = reset_nets(args.top_netlist, ["dut"])
    nets += reset_nets(args.part_netlist, [f"dut.{instance}" for instance in PARTITIONS])
    used_nets, used_lines, used_failures = [], [], []
    if args.used_spares:
        used_nets, used_lines, used_failures = used_flops(args.top_netlist, args.used_spares)
        for net in used_nets:
            if net not in nets:
                nets.append(net)
    with open(args.out / "reset_nets.svh", "w") as include:
        include.write(f"  wire [{len(nets) - 1}:0] reset_nets = {{\n")
        include.write(",\n".join(f"    {net}" for net in nets))
        include.write("\n  };\n")

    # Compile and shift
    simulation = args.out / "scan.vvp"
    compile_lines = run(["iverilog", "-g2012", "-o", str(simulation), "-s", "scan_tb", "-I", str(args.out),
                         str(ROOT / "tests/scan/scan_tb.sv"), str(cells), str(ROOT / "tb/models/sg13g2_slgcp_1.v"),
                         str(ROOT / "tests/scan/sram_stubs.sv"), str(args.top_netlist), str(args.part_netlist)],
                        args.out / "compile.log", 1200)
    for line in compile_lines:
        if line.strip():
            fail(f"compiler: {line}")
    cycles = max(expected.values()) + args.margin
    lines = run(["vvp", "-n", str(simulation), f"+cycles={cycles}"], args.out / "scan.log", args.timeout)

    # Results
    failures = list(used_failures)
    results = {}
    resets = None
    done = False
    for line in lines:
        match = RESULT_LINE.match(line)
        if match:
            results[int(match[1])] = [int(value) for value in match.groups()[1:]]
        elif line.startswith("resets "):
            resets = int(line.split()[1])
        elif line == "done":
            done = True
        elif line.startswith("reset asserted or unknown"):
            continue
        elif line.strip() and not line.startswith(str(ROOT / "tests/scan/scan_tb.sv")):
            failures.append(f"unparsed line: {line}")
    if not done or resets is None:
        fail(f"the simulation did not finish, see {args.out / 'scan.log'}")

    print(f"{'chain':>5} {'flow':>6} {'shifted':>7} {'compared':>8} {'mismatches':>10} {'unknown':>7}")
    for chain in sorted(expected):
        if chain not in results:
            failures.append(f"chain {chain} has no result")
            continue
        length, compared, mismatches, unknown = results[chain]
        print(f"{chain:>5} {expected[chain]:>6} {length:>7} {compared:>8} {mismatches:>10} {unknown:>7}")
        if length == 0:
            failures.append(f"chain {chain}: scan_out[{chain}] stays unknown, the chain is broken")
        elif length != expected[chain]:
            failures.append(f"chain {chain}: {length} flops shifted, the flow counts {expected[chain]}")
        if mismatches:
            failures.append(f"chain {chain}: {mismatches} of {compared} bits came out changed")
        if unknown:
            failures.append(f"chain {chain}: scan_out[{chain}] unknown in {unknown} of {compared} cycles")
    if resets:
        failures.append(f"a reset pin was asserted or unknown {resets} times during the shift")
    for line in used_lines:
        print(line)
    for failure in failures:
        print(f"  {failure}")

    label = f" ({args.label})" if args.label else ""
    lengths = " ".join(str(results.get(chain, [0])[0]) for chain in sorted(expected))
    verdict = "FAIL" if failures else "PASS"
    print(f"scan sim {verdict}{label}: chain lengths {lengths} against the flow's "
          f"{' '.join(str(expected[chain]) for chain in sorted(expected))}, {cycles} shifts, "
          f"{len(nets)} reset nets watched"
          + (f", {len(used_lines)} used spare flops outside the chains" if args.used_spares else "")
          + f", {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
