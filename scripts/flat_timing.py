#!/usr/bin/env python3
"""Summary of the flat timing sessions written by scripts/flat_timing.tcl."""

import argparse
import re
import sys
from pathlib import Path

SESSIONS = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]

# A warning in a session log fails the check unless it is listed here.
# The core and ring clocks are unrelated and every path between them is
# bounded by a max delay, so OpenSTA finds no common period for them.
HARMLESS_WARNINGS = [
    re.compile(r"Warning 1010: No common period was found between clocks (clk and ring_clk|ring_clk and clk)\."),
]

LINE_FORMS = {
    "session": re.compile(r"session (\w+) (\w+) clocks (built|none)$"),
    "unannotated": re.compile(r"unannotated (\d+)( .*)?$"),
    "slack": re.compile(r"slack (setup|hold) wns (-?\d+\.\d+) tns (-?\d+\.\d+)$"),
    "crossing": re.compile(r"crossing (setup|hold) (-?\d+\.\d+) (\S+) (\S+)$"),
    "done": re.compile(r"done$"),
}
CHECKS = ("setup", "hold")


def read_session(folder, mode, corner, failures):
    """Setup and hold of one session, or None where it cannot be read."""
    summary = folder / f"{mode}_{corner}.txt"
    log = folder / f"{mode}_{corner}.log"
    result = {"mode": mode, "corner": corner, "wns": {}, "tns": {}, "crossing": {check: [] for check in CHECKS}}
    if not log.is_file():
        failures.append(f"{mode} {corner}: no {log}")
        return None
    for line in log.read_text().splitlines():
        if line.startswith("Error"):
            failures.append(f"{mode} {corner}: {line}")
        elif line.startswith("Warning") and not any(form.match(line) for form in HARMLESS_WARNINGS):
            failures.append(f"{mode} {corner}: {line}")
    if not summary.is_file():
        failures.append(f"{mode} {corner}: no {summary}")
        return None

    for line in summary.read_text().splitlines():
        for kind, form in LINE_FORMS.items():
            match = form.match(line)
            if match:
                break
        else:
            failures.append(f"{mode} {corner}: unparsed line: {line}")
            continue
        if kind == "session":
            if (match[1], match[2]) != (mode, corner):
                failures.append(f"{mode} {corner}: summary names session {match[1]} {match[2]}")
            result["clocks"] = match[3]
        elif kind == "unannotated":
            result["unannotated"] = int(match[1])
            result["unannotated_names"] = (match[2] or "").strip()
        elif kind == "slack":
            result["wns"][match[1]] = float(match[2])
            result["tns"][match[1]] = float(match[3])
        elif kind == "crossing":
            result["crossing"][match[1]].append((float(match[2]), match[3], match[4]))
        else:
            result["done"] = True

    for key in ("clocks", "unannotated", "done"):
        if key not in result:
            failures.append(f"{mode} {corner}: the summary has no {key} line, the session did not finish")
            return None
    for check in CHECKS:
        if check not in result["wns"]:
            failures.append(f"{mode} {corner}: the summary has no {check} slack")
            return None
        if not result["crossing"][check]:
            failures.append(f"{mode} {corner}: no {check} path across a partition boundary")
            return None
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    failures = []
    results = []
    for mode, corner in SESSIONS:
        result = read_session(args.folder, mode, corner, failures)
        if result:
            results.append(result)

    print(f"{'mode':6} {'corner':6} {'check':6} {'WNS ns':>9} {'TNS ns':>11} {'crossing ns':>11}  worst crossing endpoint")
    figures = []
    crossings = []
    for result in results:
        for check in CHECKS:
            wns, tns = result["wns"][check], result["tns"][check]
            slack, start, end = min(result["crossing"][check])
            crossings.append(slack)
            print(f"{result['mode']:6} {result['corner']:6} {check:6} {wns:9.3f} "
                  f"{tns:11.3f} {slack:11.3f}  {end} (from {start})")
            where = f"{result['mode']} {check} at {result['corner']}"
            if wns < 0:
                failures.append(f"{where}: WNS {wns:.3f} ns, TNS {tns:.3f} ns")
            figures.append(f"{result['mode']} {check} at {result['corner']} WNS {wns:.3f}")
        if result["unannotated"]:
            failures.append(f"{result['mode']} at {result['corner']}: {result['unannotated']} loaded drivers "
                            f"without parasitics ({result['unannotated_names']})")
    clocks = sorted({result["clocks"] for result in results})

    for failure in failures:
        print(f"  {failure}")

    crossing = f", worst crossing {min(crossings):.3f} ns" if crossings else ""
    notes = [args.label] if args.label else []
    if "none" in clocks:
        notes.append("ideal clocks")
    label = f" ({', '.join(notes)})" if notes else ""
    verdict = "FAIL" if failures or len(results) != len(SESSIONS) else "PASS"
    print(f"flat timing {verdict}{label}: {', '.join(figures) or 'no session read'}{crossing}, "
          f"{len(failures)} failures")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
