#!/usr/bin/env python3
"""Run time of each flow stage and sign-off run of a build, from the end times of their logs."""

import argparse
import os
import sys
from datetime import datetime, timezone


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", help="the build folder")
    parser.add_argument("--start", type=float, required=True, help="start of the run, seconds since the epoch")
    args = parser.parse_args()

    ends = []
    for level in ("solve_part", "atria_ics"):
        logs = os.path.join(args.build, level, "logs")
        if not os.path.isdir(logs):
            continue
        for name in os.listdir(logs):
            if name.endswith(".log"):
                ends.append((os.path.getmtime(os.path.join(logs, name)), level, name[:-4]))
    for run in ("signoff-solve_part", "signoff-atria_ics"):
        report = os.path.join(args.build, run, "report.json")
        if os.path.exists(report):
            ends.append((os.path.getmtime(report), run.split("-", 1)[1], "signoff"))
    checks = os.path.join(args.build, "checks")
    if os.path.isdir(checks):
        last = max((os.path.getmtime(os.path.join(root, name)) for root, _, names in os.walk(checks) for name in names),
                   default=None)
        if last is not None:
            ends.append((last, "both", "own checks"))
    if not ends:
        sys.exit(f"stage_times: no logs in {args.build}")

    ends.sort()
    previous = args.start
    print(f"{'level':<11} {'stage':<26} {'end (UTC)':>9} {'minutes':>8}")
    for end, level, stage in ends:
        clock = datetime.fromtimestamp(end, timezone.utc).strftime("%H:%M:%S")
        print(f"{level:<11} {stage:<26} {clock:>9} {(end - previous) / 60:>8.1f}")
        previous = end
    print(f"{'total':<11} {'':<26} {'':>9} {(previous - args.start) / 60:>8.1f}")


if __name__ == "__main__":
    main()
