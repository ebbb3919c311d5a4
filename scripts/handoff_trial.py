#!/usr/bin/env python3
"""Times the top from the hand-off folder alone, as a new user would, and holds it to the sign-off run's figures."""

import argparse
import json
import sys
from pathlib import Path

from handoff_check_sdc import CORNERS, read_session, session

MODES = ("func", "shift")
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
TOLERANCE_PERCENT = 2.0


def signoff_figures(folder):
    report_path = folder / "report.json"
    if not report_path.is_file():
        raise SystemExit(f"handoff trial FAIL: no sign-off report at {report_path}")
    report = json.loads(report_path.read_text())
    if not report.get("name"):
        raise SystemExit(f"handoff trial FAIL: {report_path} names no run")
    if report.get("top") != "atria_ics":
        raise SystemExit(f"handoff trial FAIL: {report_path} is a run of {report.get('top')}, not of atria_ics")
    return report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True, help="the top's sign-off run folder")
    parser.add_argument("--logs", type=Path, required=True)
    arguments = parser.parse_args()

    report = signoff_figures(arguments.signoff)
    figures = report.get("figures", {})
    if "period_clk_ns" not in figures:
        raise SystemExit("handoff trial FAIL: the sign-off report has no period_clk_ns")
    period = figures["period_clk_ns"]
    tolerance = period * TOLERANCE_PERCENT / 100
    arguments.logs.mkdir(parents=True, exist_ok=True)

    failures = []
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            sdc = arguments.handoff / f"atria_ics_{mode}.sdc"
            log = arguments.logs / f"atria_ics_{mode}_{corner}.log"
            paths = arguments.logs / f"atria_ics_{mode}_{corner}_paths.rpt"
            returncode, output = session(arguments.handoff, "atria_ics", mode, corner, sdc, log, paths)
            measured, faults = read_session(output, returncode, "atria_ics", mode, corner)
            failures += [f"{mode} {corner}: {fault}" for fault in faults]
            if "setup" not in measured:
                continue
            row = [mode, corner]
            for check in ("setup", "hold"):
                key = f"{check}_slack_{mode}_{SIGNOFF_CORNERS[corner]}_ns"
                if key not in figures:
                    failures.append(f"{mode} {corner}: the sign-off report has no {key}")
                    row += [measured[check], None, None]
                    continue
                difference = measured[check] - figures[key]
                row += [measured[check], figures[key], difference]
                if abs(difference) > tolerance:
                    failures.append(f"{mode} {corner} {check}: {measured[check]:.3f} ns here, "
                                    f"{figures[key]:.3f} ns in sign-off")
            rows.append(row)

    def cell(value, sign=False):
        if value is None:
            return f"{'-':>8}"
        value = round(value, 3) + 0.0
        return f"{value:+8.3f}" if sign else f"{value:8.3f}"

    print(f"hand-off trial of atria_ics against sign-off run {report['name']} ({report.get('verdict', 'no verdict')}), "
          f"slacks in ns")
    print(f"{'mode':6} {'corner':6} {'setup':>8} {'sign-off':>8} {'diff':>8}  {'hold':>8} {'sign-off':>8} {'diff':>8}")
    for mode, corner, setup, setup_signoff, setup_difference, hold, hold_signoff, hold_difference in rows:
        print(f"{mode:6} {corner:6} {cell(setup)} {cell(setup_signoff)} {cell(setup_difference, True)}  "
              f"{cell(hold)} {cell(hold_signoff)} {cell(hold_difference, True)}")
    for failure in failures:
        print(f"  {failure}")

    expected = len(MODES) * len(CORNERS)
    verdict = "FAIL" if failures or len(rows) != expected else "PASS"
    print(f"handoff trial {verdict}: {len(rows)} of {expected} sessions read, limit {tolerance:.3f} ns "
          f"({TOLERANCE_PERCENT:g}% of the {period:g} ns clk period), {len(failures)} failures")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
