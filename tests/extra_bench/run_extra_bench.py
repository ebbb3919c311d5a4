#!/usr/bin/env python3
"""Runs the partition's extra bench on the RTL, or on copies of the RTL with
the mutations listed in tests/cases/mutants applied."""

import argparse
import json
import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
DESIGN = ROOT / "designs/solve_part.json"
CASES = ROOT / "tests/cases/mutants"
BENCH_FILES = ["tb/models/sg13g2_slgcp_1.v", "tests/extra_bench/part_tb.sv"]
SRAM_MODELS = ["RM_IHPSG13_1P_512x64_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
SEEDS = [1, 2]
BUILD_SECONDS = 300
RUN_SECONDS = 60


class Failure(Exception):
    pass


def run(command, log, timeout, cwd=ROOT):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"{command[0]} ran past {timeout} s, see {log}")
    except FileNotFoundError:
        raise Failure(f"{command[0]} is not installed")
    return result.returncode


def rtl_files():
    files = json.loads(DESIGN.read_text())["files"]
    if not files or not all(name.startswith("rtl/") for name in files):
        raise Failure(f"{DESIGN} does not list the partition's RTL under rtl/")
    return [name[len("rtl/"):] for name in files]


def copy_rtl(work, patch):
    """The checkout's rtl/ in work/rtl, with the patch applied when one is given."""
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    shutil.copytree(ROOT / "rtl", work / "rtl")
    if patch is None:
        return
    log = work / "patch.log"
    command = ["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(work), "-i", str(patch)]
    if run(command, log, 30) != 0:
        raise Failure(f"{patch.name} does not apply to rtl/, see {log}")
    changed = [name for name in rtl_files() if (work / "rtl" / name).read_bytes() != (ROOT / "rtl" / name).read_bytes()]
    if not changed:
        raise Failure(f"{patch.name} changes none of the partition's files")


def build(work, threads):
    kit = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    sources = [work / "rtl" / name for name in rtl_files()]
    sources += [kit / name for name in SRAM_MODELS]
    sources += [ROOT / name for name in BENCH_FILES]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        raise Failure(f"missing source: {', '.join(missing)}")
    command = [
        "verilator", "--binary", "--timing", "-j", str(threads), "--top-module", "part_tb",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "+define+FUNCTIONAL", "--timescale", "1ns/1ps",
        "-MAKEFLAGS", "OPT_FAST=-O0 OPT_GLOBAL=-O0", "--Mdir", str(work / "obj"),
    ] + [str(path) for path in sources]
    log = work / "build.log"
    if run(command, log, BUILD_SECONDS) != 0:
        raise Failure(f"Verilator build failed, see {log}")
    return work / "obj" / "Vpart_tb"


def simulate(binary, work, seed):
    """True when the run passes, False when the bench reports a failure."""
    log = work / f"seed{seed}.log"
    code = run([str(binary), f"+seed={seed}", "+period_ns=8"], log, RUN_SECONDS)
    lines = [line for line in log.read_text().splitlines() if line and not line.startswith("- ")]
    failed = any(line.startswith("BENCH FAIL") for line in lines)
    if failed:
        return False
    if code == 0 and lines and lines[-1] == "BENCH PASS":
        return True
    raise Failure(f"seed {seed} ended with exit code {code} and neither BENCH PASS nor BENCH FAIL, see {log}")


def bench(work, threads, patch=None):
    copy_rtl(work, patch)
    binary = build(work, threads)
    results = {}
    for seed in SEEDS:
        results[seed] = simulate(binary, work, seed)
    return results


def summary(work, seed):
    for line in (work / f"seed{seed}.log").read_text().splitlines():
        if line.startswith("part_tb:") or line.startswith("BENCH FAIL"):
            return line
    return ""


def read_list():
    listing = CASES / "mutants.txt"
    if not listing.is_file():
        raise Failure(f"missing {listing}")
    entries = []
    for number, line in enumerate(listing.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, 2)
        if len(fields) != 3 or fields[1] not in ("caught", "survives"):
            raise Failure(f"{listing}:{number}: expected 'name caught|survives description'")
        patch = CASES / f"{fields[0]}.patch"
        if not patch.is_file():
            raise Failure(f"{listing}:{number}: no {patch.name}")
        entries.append((fields[0], fields[1], fields[2], patch))
    if not entries:
        raise Failure(f"{listing} lists no mutant")
    return entries


def check_rtl(work, results):
    for seed, passed in results.items():
        if not passed:
            raise Failure(f"seed {seed} fails on the unmutated RTL: {summary(work, seed)}")
        print(f"unmutated RTL, seed {seed}: BENCH PASS ({summary(work, seed)})")


def check_mutants(out, threads):
    entries = read_list()
    # The unmutated copy goes through the same steps, beside the mutants.
    # Each build gets an equal share of the threads.
    jobs = [("rtl", None)] + [(name, patch) for name, _, _, patch in entries]
    workers = max(1, min(threads, len(jobs)))
    with ThreadPoolExecutor(workers) as pool:
        futures = [pool.submit(bench, out / name, max(1, threads // workers), patch) for name, patch in jobs]
        results = [future.result() for future in futures]
    check_rtl(out / "rtl", results[0])
    wrong = []
    for (name, outcome, description, _), result in zip(entries, results[1:]):
        work = out / name
        caught = [seed for seed, passed in result.items() if not passed]
        seen = "caught" if caught else "survives"
        detail = f"seed {caught[0]}: {summary(work, caught[0])}" if caught else "every seed passes"
        print(f"{name}: {seen}, listed as {outcome} ({description})")
        print(f"    {detail}")
        if seen != outcome:
            wrong.append(name)
    if wrong:
        raise Failure(f"not as listed in tests/cases/mutants/mutants.txt: {', '.join(wrong)}")
    print(f"extra bench mutants: all {len(entries)} as listed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--mutants", action="store_true")
    args = parser.parse_args()
    out = args.out.resolve()
    try:
        if args.mutants:
            check_mutants(out, args.threads)
        else:
            check_rtl(out / "rtl", bench(out / "rtl", args.threads))
    except Failure as failure:
        print(f"extra bench FAIL: {failure}")
        sys.exit(1)


if __name__ == "__main__":
    main()
