#!/usr/bin/env python3
"""Runs the testbench's workload with MAC_LANES at 2 and 8 and holds the
throughput and latency goals there."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SRAM_MODELS = [
    "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_64x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
BENCH_FILES = ["tb/models/sg13g2_slgcp_1.v", "tb/atria_tb_pkg.sv", "tb/atria_tb.sv"]
FIGURES = ("solve_interval_cycles", "solve_latency_cycles", "mac_lanes")


def copy_rtl(lanes, work):
    rtl = work / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    shutil.copytree(ROOT / "rtl", rtl)
    package = rtl / "ics_pkg.sv"
    text = package.read_text()
    text, count = re.subn(r"(localparam\s+int\s+MAC_LANES\s*=\s*)\d+", rf"\g<1>{lanes}", text)
    if count != 1:
        raise RuntimeError(f"expected one MAC_LANES in {package}, found {count}")
    package.write_text(text)
    return rtl


def build(rtl, work, threads):
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    sources = [rtl / "ics_pkg.sv"] + sorted(p for p in rtl.glob("*.sv") if p.name != "ics_pkg.sv")
    sources += [kit / name for name in SRAM_MODELS]
    sources += [ROOT / name for name in BENCH_FILES]
    # Each test of the bench becomes a C++ coroutine of at most 36,000 lines,
    # which -O0 builds in about three minutes on one thread, and the
    # workload runs in seconds either way
    command = [
        "verilator", "--binary", "--timing", "-j", str(threads), "--top-module", "atria_tb",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "+define+FUNCTIONAL", "--timescale", "1ns/1ps",
        "--output-split-cfuncs", "1000", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_GLOBAL=-O1",
        "--Mdir", str(work / "obj"),
    ] + [str(s) for s in sources]
    log = work / "build.log"
    with open(log, "w") as out:
        result = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise RuntimeError(f"Verilator build failed, see {log}")
    return work / "obj" / "Vatria_tb"


def run_workload(binary, work, limit):
    log = work / "workload.log"
    try:
        result = subprocess.run([str(binary), "+test=workload", "+period_ns=8.695"], cwd=ROOT,
                                capture_output=True, text=True, timeout=limit)
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"workload did not finish within {limit} s")
    log.write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line and not line.startswith("- ")]
    if not lines or lines[-1] != "BENCH PASS" or "BENCH FAIL" in result.stdout:
        raise RuntimeError(f"workload did not pass, see {log}")

    figures = {}
    for line in lines:
        match = re.fullmatch(r"FIGURE (\w+) (\S+)", line)
        if match:
            figures[match.group(1)] = int(match.group(2))
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise RuntimeError(f"workload printed no FIGURE {', '.join(missing)}, see {log}")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, nargs="+", default=[2, 8])
    parser.add_argument("--limit", type=float, default=120.0, help="seconds for one workload run")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    def run(lanes):
        work = ROOT / "build" / f"tb-lanes-{lanes}"
        work.mkdir(parents=True, exist_ok=True)
        return run_workload(build(copy_rtl(lanes, work), work, args.threads), work, args.limit)

    # Each lane count is built and run at once
    with ThreadPoolExecutor(max_workers=len(args.lanes)) as pool:
        runs = {lanes: pool.submit(run, lanes) for lanes in args.lanes}

    failed = False
    print(f"{'lanes':>5} {'interval':>8} {'latency':>7} {'interval x lanes':>16} {'latency - 64/lanes':>18}")
    for lanes, future in runs.items():
        try:
            figures = future.result()
        except RuntimeError as error:
            print(f"{lanes:>5} FAIL: {error}")
            failed = True
            continue

        interval = figures["solve_interval_cycles"]
        latency = figures["solve_latency_cycles"]
        product = interval * lanes
        margin = latency - 64 // lanes
        verdict = "pass"
        if figures["mac_lanes"] != lanes:
            verdict = f"FAIL: the bench reports {figures['mac_lanes']} lanes"
        elif product > 64 or margin > 14:
            verdict = "FAIL"
        if verdict != "pass":
            failed = True
        print(f"{lanes:>5} {interval:>8} {latency:>7} {product:>16} {margin:>18}  {verdict}")

    print("LANES FAIL" if failed else "LANES PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
