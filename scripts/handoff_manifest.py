#!/usr/bin/env python3
"""Manifest of the hand-off folder: every file with its size, hash, source and sign-off run."""

import argparse
import datetime
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

LEVELS = ("atria_ics", "solve_part")
CORNER_NAMES = {"slow": "slow 1.08 V 125 C", "typ": "typical 1.20 V 25 C", "fast": "fast 1.32 V -40 C"}
FLAT_SESSIONS = ("func_slow", "func_fast", "shift_slow", "shift_fast")

NOTE = """\
Atria-ICS hand-off views

This folder holds the views of the Atria-ICS block (atria_ics) and of its
solve partition (solve_part), which is placed four times at the top:
u_part0 in R0, u_part1 in MY, u_part2 in MX and u_part3 in R180. The table
at the end lists every file with its size, its sha256, the routed database
it was written from and the sign-off run that judged that database.

The block is timed in plain OpenSTA from this folder and the kit's Liberty
alone: the cell and SRAM Liberty of one corner, solve_part_CORNER.lib,
atria_ics.v, atria_ics_CORNER.spef and atria_ics_MODE.sdc. The constraint
files were written by write_sdc with clocks propagated, one for each mode
(func and shift), so they need no variable and no helper script. Times are
in ns and capacitances in pF, the units of the kit's Liberty. Input and
output delays count from a register clock pin near the mean insertion of
their clock (-reference_pin), as the port budgets do.

The pin assignment of each level is given as a pins-only DEF and as a
table. solve_part_placements.csv gives where each partition pin lands at
the top in each of the four placements. The flat timing and clock reports
are those of the project's own checks on both levels' netlists with the
sign-off runs' parasitics.
"""


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(repo, *words):
    result = subprocess.run(["git", "-C", str(repo), *words], stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True)
    if result.returncode:
        raise SystemExit(f"handoff manifest FAIL: git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout


def read_run(folder, database):
    """The run's name, verdict and version, and whether it judged this database."""
    report_path = folder / "report.json"
    if not report_path.is_file():
        raise SystemExit(f"handoff manifest FAIL: no report.json in {folder}, so no sign-off run to name")
    report = json.loads(report_path.read_text())
    for key in ("name", "verdict", "version", "inputs"):
        if not report.get(key):
            raise SystemExit(f"handoff manifest FAIL: {report_path} has no {key}")
    database_hash = sha256(database)
    judged = [name for name, value in report["inputs"].items() if value == database_hash]
    if not judged:
        raise SystemExit(f"handoff manifest FAIL: sign-off run {report['name']} in {folder} judged another "
                         f"database than {database}")
    parasitics = sorted((folder / "parasitics").glob("*.spef"))
    if not parasitics:
        raise SystemExit(f"handoff manifest FAIL: no parasitics in {folder / 'parasitics'}")
    return {
        "folder": folder,
        "name": report["name"],
        "verdict": report["verdict"],
        "version": report["version"],
        "report_hash": sha256(report_path),
        "report_time": datetime.datetime.fromtimestamp(report_path.stat().st_mtime, datetime.timezone.utc),
        "database": database,
        "database_hash": database_hash,
        "inputs": report["inputs"],
        "parasitics": {sha256(path): path for path in parasitics},
    }


def describe(relative, runs, databases):
    """What a file is, what it was made from, which run judged that, and a note; None for an unknown file."""
    name = relative.name
    for level in LEVELS:
        run = runs[level]["name"]
        source = str(databases[level])
        if name == f"{level}.gds":
            what = "assembled layout, partitions and SRAMs merged" if level == "atria_ics" else "layout"
            return what, source, run, ""
        if name == f"{level}.lef":
            return "abstract: outline, pins and obstructions", source, run, ""
        if name == f"{level}.v":
            return "netlist", source, run, ""
        match = re.fullmatch(rf"{level}_(slow|typ|fast)\.lib", name)
        if match:
            return f"timing view at {CORNER_NAMES[match[1]]}", source, run, ""
        match = re.fullmatch(rf"{level}_(slow|typ|fast)\.spef", name)
        if match:
            return f"parasitics at {CORNER_NAMES[match[1]]}", source, run, "extraction"
        match = re.fullmatch(rf"{level}_(func|shift)\.sdc", name)
        if match:
            return (f"constraints in mode {match[1]}, stand-alone", source, run,
                    "write_sdc of the committed constraints on the routed database, clocks propagated")
        if name == f"{level}_pins.def":
            return "pin assignment, pins-only DEF", source, run, ""
        if name == f"{level}_pins.csv":
            return "pin assignment table", source, run, ""
    both_runs = f"{runs['atria_ics']['name']}+{runs['solve_part']['name']}"
    both_sources = f"{databases['atria_ics']}+{databases['solve_part']}"
    if name == "solve_part_placements.csv":
        return ("partition pins at the top in each placement", both_sources, both_runs,
                "checked against the top's instance pins")
    if relative.parent.as_posix() == "reports/flat_timing":
        match = re.fullmatch(r"(func|shift)_(slow|fast)(\.txt|\.log|_paths\.rpt)", name)
        if match:
            kind = {".txt": "summary", ".log": "log", "_paths.rpt": "paths"}[match[3]]
            return (f"flat timing {kind}, {match[1]} at {match[2]}", both_sources, both_runs,
                    "both levels' netlists with the sign-off runs' parasitics")
    if relative.as_posix() == "reports/flat_timing_summary.txt":
        return "flat timing table of the four sessions", both_sources, both_runs, ""
    if relative.as_posix() == "reports/clock_report.log":
        return "clock insertion and skew at every corner", both_sources, both_runs, \
            "both levels' netlists with the sign-off runs' parasitics"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", type=Path, required=True)
    parser.add_argument("--repo", type=Path, default=Path("."))
    parser.add_argument("--top-db", type=Path, required=True)
    parser.add_argument("--part-db", type=Path, required=True)
    parser.add_argument("--top-views", type=Path, required=True, help="folder of the views written from the top's database")
    parser.add_argument("--part-views", type=Path, required=True, help="the same for the partition")
    parser.add_argument("--top-signoff", type=Path, required=True, help="the top's sign-off run folder")
    parser.add_argument("--part-signoff", type=Path, required=True, help="the partition's sign-off run folder")
    arguments = parser.parse_args()

    handoff = arguments.handoff
    (handoff / "manifest.txt").unlink(missing_ok=True)
    databases = {"atria_ics": arguments.top_db, "solve_part": arguments.part_db}
    runs = {"atria_ics": read_run(arguments.top_signoff, arguments.top_db),
            "solve_part": read_run(arguments.part_signoff, arguments.part_db)}
    views = {"atria_ics": arguments.top_views, "solve_part": arguments.part_views}

    commit = git(arguments.repo, "rev-parse", "HEAD").strip()
    changed = [line for line in git(arguments.repo, "status", "--porcelain", "--untracked-files=no").splitlines() if line]
    tree = f"dirty, {len(changed)} tracked files changed" if changed else "clean"

    failures = []

    # Reports of the project's own flat checks, newer than what they read
    reports = handoff / "reports"
    summary = subprocess.run([sys.executable, str(Path(__file__).with_name("flat_timing.py")), str(reports / "flat_timing")],
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True).stdout
    (reports / "flat_timing_summary.txt").write_text(summary)
    flat_verdict = [line for line in summary.splitlines() if re.match(r"flat timing (PASS|FAIL)", line)]
    if not flat_verdict:
        failures.append("the flat timing summary has no verdict line")
    clock_log = reports / "clock_report.log"
    clock_verdict = [line for line in clock_log.read_text().splitlines()
                     if re.match(r"clock report (PASS|FAIL)", line)] if clock_log.is_file() else []
    if not clock_verdict:
        failures.append("the clock report has no verdict line")
    newest_input = max([database.stat().st_mtime for database in databases.values()]
                       + [path.stat().st_mtime for run in runs.values() for path in run["parasitics"].values()])
    for session in FLAT_SESSIONS:
        for suffix in (".txt", ".log", "_paths.rpt"):
            path = reports / "flat_timing" / f"{session}{suffix}"
            if not path.is_file():
                failures.append(f"no flat timing report {path.name}")
            elif path.stat().st_mtime < newest_input:
                failures.append(f"{path.name} is older than the databases or parasitics it should have read")
    if clock_log.is_file() and clock_log.stat().st_mtime < newest_input:
        failures.append("the clock report is older than the databases or parasitics it should have read")

    # Views that sign-off read must be the very files it read
    judged_by = {"atria_ics.gds": ["atria_ics"], "solve_part.gds": ["solve_part", "atria_ics"],
                 "solve_part.lef": ["atria_ics"], "solve_part_slow.lib": ["atria_ics"],
                 "solve_part_typ.lib": ["atria_ics"], "solve_part_fast.lib": ["atria_ics"]}

    rows = []
    for path in sorted(handoff.rglob("*")):
        if not path.is_file() or path.name == "manifest.txt":
            continue
        relative = path.relative_to(handoff)
        found = describe(relative, runs, databases)
        if found is None:
            failures.append(f"{relative}: not a hand-off view, so its source is unknown")
            continue
        what, source, run, note = found
        digest = sha256(path)
        if note == "extraction":
            level = "atria_ics" if path.name.startswith("atria_ics") else "solve_part"
            flow_copy = views[level] / path.name
            if digest in runs[level]["parasitics"]:
                note = f"the sign-off run's parasitics ({runs[level]['parasitics'][digest].name})"
            elif flow_copy.is_file() and sha256(flow_copy) == digest:
                note = "the flow's own extraction of the routed database, not the sign-off run's"
            else:
                failures.append(f"{relative}: neither the flow's extraction nor the sign-off run's parasitics")
                note = "unknown extraction"
        readers = []
        for level in judged_by.get(path.name, []):
            if digest in runs[level]["inputs"].values():
                readers.append(runs[level]["name"])
            else:
                failures.append(f"{relative} differs from every file that sign-off run {runs[level]['name']} read")
        if readers:
            plural = "s" if len(readers) > 1 else ""
            note = f"the very file that sign-off run{plural} {' and '.join(readers)} read"
        rows.append((relative.as_posix(), path.stat().st_size, digest, what, source, run, note))

    names = {row[0] for row in rows}
    for level in LEVELS:
        for mode in ("func", "shift"):
            if f"{level}_{mode}.sdc" not in names:
                failures.append(f"no {level}_{mode}.sdc")
        for suffix in ("_pins.def", "_pins.csv", ".v", ".lef", ".gds"):
            if f"{level}{suffix}" not in names:
                failures.append(f"no {level}{suffix}")
        for corner in CORNER_NAMES:
            for kind in ("lib", "spef"):
                if f"{level}_{corner}.{kind}" not in names:
                    failures.append(f"no {level}_{corner}.{kind}")
    if "solve_part_placements.csv" not in names:
        failures.append("no solve_part_placements.csv")

    if failures:
        for failure in failures:
            print(f"  {failure}")
        print(f"handoff manifest FAIL: {len(failures)} failures, no manifest written")
        return 1

    lines = [NOTE, "Source", ""]
    lines.append(f"Collected on {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC "
                 f"at commit {commit} (tree {tree}).")
    for level in LEVELS:
        run = runs[level]
        lines.append(f"Sign-off run {run['name']} ({run['folder']}): SIGNOFF {run['verdict']}, signoff {run['version']}, "
                     f"report.json of {run['report_time']:%Y-%m-%d %H:%M} UTC, sha256 {run['report_hash']}. "
                     f"It judged {run['database']} (sha256 {run['database_hash']}).")
    lines.append(f"Flat timing: {flat_verdict[0]}")
    lines.append(f"Clock report: {clock_verdict[-1]}")
    lines += ["", "Files", ""]
    widths = [max(len(str(row[index])) for row in rows) for index in range(6)]
    heading = ("file", "bytes", "sha256", "content", "made from", "sign-off run", "note")
    widths = [max(width, len(heading[index])) for index, width in enumerate(widths)]
    for row in [heading] + rows:
        cells = [f"{str(row[index]):<{widths[index]}}" if index != 1 else f"{str(row[index]):>{widths[index]}}"
                 for index in range(6)]
        lines.append("  ".join(cells + [str(row[6])]).rstrip())
    (handoff / "manifest.txt").write_text("\n".join(lines) + "\n")
    print(f"handoff manifest PASS: {len(rows)} files, runs {runs['atria_ics']['name']} "
          f"({runs['atria_ics']['verdict']}) and {runs['solve_part']['name']} ({runs['solve_part']['verdict']}), "
          f"commit {commit[:7]} ({tree})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
