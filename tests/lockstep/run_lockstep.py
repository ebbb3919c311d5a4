#!/usr/bin/env python3
"""Runs the lockstep testbench once for each seed and sums up the runs."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

PASS = re.compile(r"^LOCKSTEP PASS: (\d+) clk cycles and (\d+) ring_clk cycles compared$")
EVENT = re.compile(r"([a-z ]+?) (\d+)")
MISMATCH = re.compile(r"^MISMATCH cycle (\d+) port (\w+):")

# Verilator's runtime names the $finish that ended the run after the bench's last line
FINISH = re.compile(r"^- \S+:\d+: Verilog \$finish$")


def run(binary, seed, cycles, ring_ns, logs, timeout, plusargs):
    log = os.path.join(logs, f"seed{seed}.log")
    command = [binary, "+verilator+quiet", f"+seed={seed}", f"+cycles={cycles}", f"+ring_ns={ring_ns}"] + plusargs
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            code = None
    seconds = time.monotonic() - start
    lines = [line for line in open(log).read().splitlines() if not FINISH.match(line)]
    verdict = [line for line in lines if line.startswith("LOCKSTEP ")]
    result = {"seed": seed, "log": log, "code": code, "seconds": seconds, "lines": lines,
              "verdict": verdict[-1] if verdict else None, "events": {},
              "mismatches": [MISMATCH.match(line).groups() for line in lines if MISMATCH.match(line)]}
    for line in lines:
        if line.startswith("events: "):
            for name, count in EVENT.findall(line[len("events: "):].replace(",", "")):
                result["events"][name.strip()] = int(count)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--binary", required=True, help="the built testbench")
    parser.add_argument("--logs", required=True, help="folder for one log a seed")
    parser.add_argument("--seeds", default="1,2,3", help="comma-separated seeds")
    parser.add_argument("--cycles", type=int, default=200000, help="clk cycles of random traffic a seed")
    parser.add_argument("--ring-ns", default="20", help="ring_clk periods, one a seed in turn")
    parser.add_argument("--jobs", type=int, default=1, help="seeds run at once")
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds a seed may take")
    parser.add_argument("--expect-mismatch", metavar="PORT",
                        help="pass only if every run fails with a mismatch on PORT")
    parser.add_argument("--expect-event", metavar="NAME", action="append", default=[],
                        help="with --expect-mismatch, also require a count above 0 of the event NAME")
    parser.add_argument("--plusarg", action="append", default=[], help="extra plusarg for the bench, without +")
    args = parser.parse_args()

    if not os.access(args.binary, os.X_OK):
        sys.exit(f"run_lockstep: no testbench at {args.binary}")
    os.makedirs(args.logs, exist_ok=True)
    seeds = [int(seed) for seed in args.seeds.split(",")]
    periods = args.ring_ns.split(",")
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run, args.binary, seed, args.cycles, periods[i % len(periods)], args.logs,
                               args.timeout, ["+" + plusarg for plusarg in args.plusarg])
                   for i, seed in enumerate(seeds)]
        results = [future.result() for future in futures]

    failed = []
    total_cycles = 0
    totals = {}
    for result in results:
        seed = result["seed"]
        verdict = result["verdict"] or "no verdict"
        print(f"seed {seed}: {verdict} ({result['seconds']:.0f} s, {result['log']})")
        for port in sorted({port for _, port in result["mismatches"]}):
            first = min(int(cycle) for cycle, name in result["mismatches"] if name == port)
            print(f"seed {seed}: mismatch on {port} first at cycle {first}")
        if args.expect_mismatch:
            ports = {port for _, port in result["mismatches"]}
            if result["code"] is None:
                failed.append(f"seed {seed} timed out")
            elif not verdict.startswith("LOCKSTEP FAIL"):
                failed.append(f"seed {seed} did not fail")
            elif args.expect_mismatch not in ports:
                failed.append(f"seed {seed} failed without a mismatch on {args.expect_mismatch}")
            for name in args.expect_event:
                if name not in result["events"]:
                    failed.append(f"seed {seed} reported no count of {name}")
                elif result["events"][name] == 0:
                    failed.append(f"seed {seed} counted no {name}")
                else:
                    print(f"seed {seed}: {name} {result['events'][name]}")
            continue
        match = PASS.match(result["lines"][-1]) if result["lines"] else None
        if result["code"] is None:
            failed.append(f"seed {seed} timed out after {args.timeout:.0f} s")
        elif result["code"] != 0 or not match:
            tail = "\n".join(result["lines"][-12:])
            failed.append(f"seed {seed} did not end with LOCKSTEP PASS (exit {result['code']}):\n{tail}")
        else:
            total_cycles += int(match.group(1))
            for name, count in result["events"].items():
                totals[name] = totals.get(name, 0) + count

    if failed:
        for message in failed:
            print(f"run_lockstep: {message}")
        sys.exit(1)
    if args.expect_mismatch:
        events = f" after counting {' and '.join(args.expect_event)}" if args.expect_event else ""
        print(f"run_lockstep: every seed failed with a mismatch on {args.expect_mismatch}{events}, as it must")
        return
    print("events over all seeds: " + ", ".join(f"{name} {count}" for name, count in totals.items()))
    print(f"LOCKSTEP PASS: {len(results)} seeds, {total_cycles} clk cycles compared")


if __name__ == "__main__":
    main()
