#!/usr/bin/env python3
"""Holds each stand-alone SDC of the hand-off folder to its text and to a plain OpenSTA session."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

CORNERS = ("slow", "typ", "fast")
CLOCKS = ["clk", "ring_clk"]
SESSION_SCRIPT = Path(__file__).with_name("handoff_sta.tcl")

# Anything that needs the sign-off command's helper or the flow's environment
FORBIDDEN = [
    (re.compile(r"\bsource\b"), "sources a file"),
    (re.compile(r"sdc\.tcl|signoff"), "names the sign-off command"),
    (re.compile(r"at_mean_arrival|mean_clock_arrival|clock_arrival"), "calls the helper"),
    (re.compile(r"\benv\b|SIGNOFF_MODE|clock_tree_built"), "reads an environment or flow variable"),
]

# The core and ring clocks are unrelated and every path between them is
# bounded by a max delay, so OpenSTA finds no common period for them.
HARMLESS_WARNINGS = [re.compile(r"Warning 1010: No common period was found between clocks")]


def text_faults(path):
    faults = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.lstrip().startswith("#"):
            continue
        for form, what in FORBIDDEN:
            if form.search(line):
                faults.append(f"line {number} {what}: {line.strip()}")
        # Names in braces may hold a dollar sign (yosys names a flop $_DFF_P_), anything else may not
        bare = line
        while True:
            stripped = re.sub(r"\{[^{}]*\}", "", bare)
            if stripped == bare:
                break
            bare = stripped
        if "$" in bare or "[exec" in bare or "[info" in bare:
            faults.append(f"line {number} substitutes a variable or command: {line.strip()}")
    return faults


def session(handoff, level, mode, corner, sdc, log, paths=None):
    """A plain sta session with a bare environment, so that nothing outside the folder and the kit can reach it."""
    environment = {
        "PATH": os.environ["PATH"],
        "HOME": os.environ.get("HOME", "/"),
        "FLOW_HOME": os.environ["FLOW_HOME"],
        "PDK_ROOT": os.environ["PDK_ROOT"],
        "HANDOFF": str(handoff),
        "LEVEL": level,
        "MODE": mode,
        "CORNER": corner,
        "SDC": str(sdc),
    }
    if paths:
        environment["PATHS"] = str(paths)
    threads = os.environ.get("THREADS", "2")
    result = subprocess.run(["sta", "-no_init", "-exit", "-threads", threads, str(SESSION_SCRIPT.resolve())],
                            env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log.write_text(result.stdout)
    return result.returncode, result.stdout


def read_session(output, returncode, level, mode, corner):
    """The session's figures and every fault that its output shows."""
    faults = []
    figures = {}
    if returncode:
        faults.append(f"sta exited with {returncode}")
    for line in output.splitlines():
        if line.startswith("Error") or (line.startswith("Warning")
                                         and not any(form.match(line) for form in HARMLESS_WARNINGS)):
            faults.append(line)
        elif line.startswith("session "):
            figures["session"] = line.split()[1:4] == [level, mode, corner]
        elif line.startswith("loaded clocks"):
            figures["clocks"] = line.split()[2:]
        elif line.startswith("unannotated "):
            figures["unannotated"] = int(line.split()[1])
            if figures["unannotated"]:
                faults.append(f"drivers without parasitics: {line}")
        elif line.startswith("slack "):
            match = re.fullmatch(r"slack setup (-?\d+\.\d+) hold (-?\d+\.\d+)", line)
            if not match:
                faults.append(f"unparsed line: {line}")
                continue
            figures["setup"], figures["hold"] = float(match[1]), float(match[2])
        elif line == "done":
            figures["done"] = True
    if not figures.get("session"):
        faults.append("the session did not name this level, mode and corner")
    if figures.get("clocks") is not None and figures["clocks"] != CLOCKS:
        faults.append(f"clocks {' '.join(figures['clocks'])}, not {' '.join(CLOCKS)}")
    for key in ("clocks", "unannotated", "setup", "done"):
        if key not in figures:
            faults.append(f"no {key} line, the session did not finish")
            break
    return figures, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", type=Path, required=True, help="hand-off folder with netlists, Liberty and SPEF")
    parser.add_argument("--logs", type=Path, required=True)
    parser.add_argument("--corners", default=",".join(CORNERS), help="comma-separated, of slow, typ and fast")
    parser.add_argument("sdc", type=Path, nargs="+", help="LEVEL_MODE.sdc files")
    arguments = parser.parse_args()

    corners = arguments.corners.split(",")
    if not corners or any(corner not in CORNERS for corner in corners):
        parser.error(f"--corners takes some of {', '.join(CORNERS)}")
    arguments.logs.mkdir(parents=True, exist_ok=True)
    failed = 0
    for sdc in arguments.sdc:
        match = re.fullmatch(r"(atria_ics|solve_part)_(func|shift)\.sdc", sdc.name)
        if not match:
            print(f"FAIL {sdc}: not named LEVEL_MODE.sdc")
            failed += 1
            continue
        level, mode = match.groups()
        label = f"{sdc.parent.name}/{sdc.name}"
        if not sdc.is_file():
            print(f"FAIL {sdc}: missing")
            failed += 1
            continue

        faults = text_faults(sdc)
        results = []
        for corner in corners:
            log = arguments.logs / f"{sdc.parent.name}_{level}_{mode}_{corner}.log"
            returncode, output = session(arguments.handoff, level, mode, corner, sdc, log)
            figures, session_faults = read_session(output, returncode, level, mode, corner)
            faults += [f"{corner}: {fault}" for fault in session_faults]
            if "setup" in figures:
                results.append(f"{corner} setup {figures['setup']:.3f} hold {figures['hold']:.3f}")

        if faults:
            failed += 1
            for fault in faults[:10]:
                print(f"FAIL {label}: {fault}")
            if len(faults) > 10:
                print(f"FAIL {label}: and {len(faults) - 10} more")
        else:
            print(f"PASS {label}: stands alone and loads; {', '.join(results)} ns")

    verdict = "FAIL" if failed else "PASS"
    print(f"handoff sdc {verdict}: {len(arguments.sdc) - failed} of {len(arguments.sdc)} constraint files "
          f"load in plain sta at {', '.join(corners)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
