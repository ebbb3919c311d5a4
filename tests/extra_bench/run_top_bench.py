#!/usr/bin/env python3
"""Builds the top-level extra bench against a design's RTL and runs its tests."""

import argparse
import json
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH = "tests/extra_bench/top_tb.sv"
TESTS = ["stamp_race", "reset_startup"]
DATA = ["tests/cases/config_words.hex", "tests/cases/currents.hex"]
BUILD_SECONDS = 900
RUN_SECONDS = 300


class Failure(Exception):
    pass


def run(command, log, timeout):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"{Path(command[0]).name} ran past {timeout} s, see {log}")
    except FileNotFoundError:
        raise Failure(f"{command[0]} is not installed")
    return result.returncode


def design_sources(design):
    """RTL files and top module of a design file."""
    data = json.loads(design.read_text())
    files = data.get("files") or []
    if not files or data.get("top") is None:
        raise Failure(f"{design} lists no RTL files or no top")
    return [ROOT / name for name in files], data["top"]


def list_sources(listing):
    """RTL files of a list such as tests/reference/rtl_1.2/files.txt, whose
    comment line '# top NAME' names the top module."""
    files = []
    top = None
    for line in listing.read_text().splitlines():
        match = re.match(r"#\s*top\s+(\S+)", line)
        if match:
            top = match.group(1)
        elif line.strip() and not line.startswith("#"):
            files.append(listing.parent / line.strip())
    if not files or top is None:
        raise Failure(f"{listing} lists no files or names no top")
    return files, top


def build(sources, top, models, out, threads):
    inputs = [Path(model) for model in models] + sources + [ROOT / BENCH] + [ROOT / name for name in DATA]
    missing = [str(path) for path in inputs if not path.is_file()]
    if missing:
        raise Failure(f"missing file: {', '.join(missing)}")
    out.mkdir(parents=True, exist_ok=True)
    command = [
        "verilator", "--binary", "--timing", "-j", str(threads), "--timescale", "1ns/1ps",
        "-Wno-fatal", "-Wno-ZERODLY", "+define+FUNCTIONAL", f"+define+TOPBENCH_DUT={top}",
        str(ROOT / "flow/lint.vlt"), "-Mdir", str(out / "obj"), "--top-module", "top_tb", "-o", "top_tb",
    ] + [str(path) for path in [Path(model) for model in models] + sources + [ROOT / BENCH]]
    log = out / "build.log"
    start = time.monotonic()
    if run(command, log, BUILD_SECONDS) != 0:
        raise Failure(f"Verilator build failed, see {log}")
    binary = out / "obj" / "top_tb"
    if not binary.is_file():
        raise Failure(f"the build made no {binary}")
    print(f"built {top} bench in {time.monotonic() - start:.0f} s")
    return binary


def simulate(binary, out, test):
    """PASS or FAIL from the test's result line. Any other ending raises a
    failure of the runner."""
    log = out / f"{test}.log"
    start = time.monotonic()
    code = run([str(binary), f"+test={test}"], log, RUN_SECONDS)
    seconds = time.monotonic() - start
    lines = log.read_text(errors="replace").splitlines()
    results = [line for line in lines if line.startswith("TOPBENCH ")]
    if len(results) != 1 or code != 0:
        raise Failure(f"{test} ended with exit code {code} and {len(results)} result lines, see {log}")
    match = re.match(rf"TOPBENCH (PASS|FAIL) {test}: (.*)", results[0])
    if not match:
        raise Failure(f"{test} printed an unreadable result line, see {log}")
    for line in lines:
        if line.startswith(("trial ", "release ", "update at ", "stamp_race:", "reference ", "topbench error")):
            print(f"  {line}")
    speed = [line for line in lines if "Verilator: $finish at" in line]
    timing = speed[0].split("Verilator: ")[1] if speed else ""
    print(f"{test}: {match.group(1)} in {seconds:.0f} s ({timing}): {match.group(2)}")

    # A failure of the bench itself or its watchdog says nothing about the
    # design, so it never counts as an expected failure
    if match.group(1) == "FAIL" and match.group(2).startswith(("bench:", "watchdog:")):
        return "FAIL of the bench"
    return match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--design", type=Path, help="design file whose RTL is tested")
    source.add_argument("--rtl-list", type=Path, help="file list with a '# top NAME' line")
    parser.add_argument("--models", nargs="+", required=True, help="SRAM and clock-gate models")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--expect-fail", default="", help="tests that must print their FAIL line")
    args = parser.parse_args()

    expect_fail = [name for name in args.expect_fail.split(",") if name]
    unknown = [name for name in expect_fail if name not in TESTS]
    try:
        if unknown:
            raise Failure(f"no test named {', '.join(unknown)}")
        if args.design:
            sources, top = design_sources(args.design.resolve())
        else:
            sources, top = list_sources(args.rtl_list.resolve())
        out = args.out.resolve()
        binary = build(sources, top, args.models, out, args.threads)
        workers = max(1, min(args.threads, len(TESTS)))
        with ThreadPoolExecutor(workers) as pool:
            endings = list(pool.map(lambda test: simulate(binary, out, test), TESTS))
    except Failure as failure:
        print(f"top bench FAIL: {failure}")
        sys.exit(1)

    wrong = []
    for test, ending in zip(TESTS, endings):
        wanted = "FAIL" if test in expect_fail else "PASS"
        if ending != wanted:
            wrong.append(f"{test} printed {ending}, {wanted} expected")
    if wrong:
        print(f"top bench FAIL on {top}: {'; '.join(wrong)}")
        sys.exit(1)
    if expect_fail:
        print(f"top bench: {', '.join(expect_fail)} failed on {top} as expected")
    else:
        print(f"top bench: every test passed on {top}")


if __name__ == "__main__":
    main()
