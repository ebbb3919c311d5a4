#!/usr/bin/env python3
"""Four-state reset simulation of the atria_ics RTL in Icarus."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SRAMS = [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_core_behavioral_bm_bist",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal",
]
SUMMARY = re.compile(r"core checks (\d+) ring checks (\d+) unknown (\d+)$")

# Icarus notes on constructs it simulates correctly but less efficiently, or
# without the uniqueness check, which changes no value in this simulation
ACCEPTED_NOTES = [
    re.compile(r"\S+: sorry: constant selects in always_\* processes are not fully supported"),
    re.compile(r"\S+: vvp\.tgt sorry: Case unique/unique0 qualities are ignored\.$"),
]


def fail(message):
    print(f"xcheck FAIL: {message}")
    sys.exit(1)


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


def patched_copy(rtl, patches, out):
    """The RTL with each sed script of the folder applied to the file it is named after."""
    copy = out / "rtl"
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(rtl, copy)
    scripts = sorted(patches.glob("*.sed"))
    if not scripts:
        fail(f"no sed script in {patches}")
    for script in scripts:
        target = copy / f"{script.stem}.sv"
        if not target.is_file():
            fail(f"{script} names no RTL file")
        before = target.read_text()
        subprocess.run(["sed", "-i", "-f", str(script), str(target)], check=True)
        if target.read_text() == before:
            fail(f"{script} changed nothing in {target}")
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl")
    parser.add_argument("--patches", type=Path, help="folder of sed scripts applied to a copy of the RTL")
    parser.add_argument("--out", type=Path, default=ROOT / "build/checks/xcheck")
    parser.add_argument("--cycles", type=int, default=400)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    rtl = patched_copy(args.rtl, args.patches, args.out) if args.patches else args.rtl
    package = rtl / "ics_pkg.sv"
    if not package.is_file():
        fail(f"no {package}")
    sources = [package] + sorted(path for path in rtl.glob("*.sv") if path != package)

    sram_models = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    models = [ROOT / "tb/models/sg13g2_slgcp_1.v"] + [sram_models / f"{name}.v" for name in SRAMS]
    for path in models:
        if not path.is_file():
            fail(f"no {path}")

    simulation = args.out / "xcheck.vvp"
    compile_lines = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(simulation), "-s", "xcheck_tb",
                         str(ROOT / "tests/xcheck/xcheck_tb.sv"), *map(str, sources), *map(str, models)],
                        args.out / "compile.log", 600)
    for line in compile_lines:
        if line.strip() and not any(note.match(line) for note in ACCEPTED_NOTES):
            fail(f"compiler: {line}")

    lines = run(["vvp", "-n", str(simulation), f"+cycles={args.cycles}"], args.out / "xcheck.log", args.timeout)
    summary = None
    done = False
    details = []
    for line in lines:
        match = SUMMARY.match(line)
        if match:
            summary = [int(value) for value in match.groups()]
        elif line == "done":
            done = True
        elif line.startswith("unknown "):
            details.append(line)
        elif line.strip() and not re.match(r"\S+xcheck_tb\.sv:\d+: \$finish called at \d+", line):
            fail(f"unparsed line: {line}")
    if not done or summary is None:
        fail(f"the simulation did not finish, see {args.out / 'xcheck.log'}")

    core_checks, ring_checks, unknown = summary
    failures = []
    if not core_checks:
        failures.append("the core reset was never released")
    if not ring_checks:
        failures.append("the ring reset was never released")
    if unknown:
        failures.append(f"{unknown} unknown control outputs after reset")
    for line in details[:10]:
        print(f"  {line}")
    for failure in failures:
        print(f"  {failure}")

    label = f" ({args.label})" if args.label else ""
    verdict = "FAIL" if failures else "PASS"
    print(f"xcheck {verdict}{label}: me_ready, ob_valid, ob_hit and scan_out checked in {core_checks} clk cycles, "
          f"ring_out in {ring_checks} ring_clk cycles after reset, {unknown} unknown")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
