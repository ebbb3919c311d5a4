#!/usr/bin/env python3
"""Holds a build to a released stage list: databases by layout fingerprint, every other file by sha256."""

import argparse
import os
import re
import sys

from stage_checksums import digest, fingerprints

PARTS = ("whole", "instances", "connections", "wires")


class Unreadable(Exception):
    pass


def is_database(name):
    return name.endswith(".odb")


class StageList:
    """The entries of a list written by stage_checksums.py, in their order."""

    def __init__(self, path):
        self.path = path
        self.order = []
        self.sha = {}
        self.fingerprint = {}
        self.machine = []
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise Unreadable(f"cannot read the list {path}: {error.strerror}")
        for number, line in enumerate(lines, 1):
            if line.startswith("# machine:"):
                self.machine.append(line[2:])
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            key = tuple(fields[:2])
            if len(fields) == 3 and re.fullmatch(r"[0-9a-f]{64}", fields[2]):
                if key in self.sha:
                    raise Unreadable(f"{path}:{number}: {fields[0]} {fields[1]} is listed twice")
                self.order.append(key)
                self.sha[key] = fields[2]
            elif len(fields) == 7 and fields[2] == "fingerprint":
                parts = dict(field.split("=", 1) for field in fields[3:] if "=" in field)
                if sorted(parts) != sorted(PARTS) or not is_database(fields[1]):
                    raise Unreadable(f"{path}:{number}: cannot read the fingerprint '{line}'")
                if key in self.fingerprint:
                    raise Unreadable(f"{path}:{number}: {fields[0]} {fields[1]} has two fingerprints")
                self.fingerprint[key] = parts
            else:
                raise Unreadable(f"{path}:{number}: cannot read the line '{line}'")
        if not self.order:
            raise Unreadable(f"{path} lists no checksum")

        # The fingerprint lines follow the sha256 lines, which give the order
        strays = [f"{level} {name}" for level, name in self.fingerprint if (level, name) not in self.sha]
        if strays:
            raise Unreadable(f"{path}: fingerprint without a checksum line: {', '.join(strays)}")


def parse_fields(text):
    return dict(field.split("=", 1) for field in text.split()[1:])


def build_fingerprints(build, entries):
    """Fingerprints of the build folder's databases among the entries, from one OpenROAD run."""
    paths = {}
    for level, name in entries:
        path = os.path.join(build, level, name)
        if is_database(name) and os.path.isfile(path):
            paths[(level, name)] = path
    found = fingerprints(list(paths.values()))
    return {key: parse_fields(found[path]) for key, path in paths.items()}


def judge(reference, build, key, in_folder, prints):
    """The state of one entry and, where it is not the same, why."""
    level, name = key
    path = os.path.join(build, level, name) if in_folder else None
    if in_folder and not os.path.isfile(path):
        return "missing", f"missing in {path}"
    if not in_folder and key not in build.sha:
        return "missing", f"missing in {build.path}"

    if not is_database(name):
        found = digest(path) if in_folder else build.sha[key]
        return ("same", None) if found == reference.sha[key] else ("differs", "sha256 differs")

    # A database's bytes change from run to run where its layout does not
    # (the antenna diodes' pin access labels), so only its fingerprint counts
    theirs = reference.fingerprint.get(key)
    ours = prints.get(key) if in_folder else build.fingerprint.get(key)
    if theirs is None:
        return "unproven", f"{reference.path} holds no fingerprint of it"
    if ours is None:
        return "unproven", "the build has no fingerprint of it"
    parts = [part for part in PARTS[1:] if theirs[part] != ours[part]]
    if parts or theirs["whole"] != ours["whole"]:
        return "differs", "fingerprint parts that differ: " + (", ".join(parts) or "whole")
    return "same", None


def compare(reference, build, upto):
    """Report lines and the failure, if any, of the build against the reference up to one entry."""
    if upto not in reference.order:
        raise Unreadable(f"{reference.path} does not list {upto[0]} {upto[1]}")
    entries = reference.order[:reference.order.index(upto) + 1]
    in_folder = isinstance(build, str)
    prints = build_fingerprints(build, entries) if in_folder else {}

    lines = []
    states = []
    reasons = []
    for level, name in entries:
        state, reason = judge(reference, build, (level, name), in_folder, prints)
        kind = "fingerprint" if is_database(name) else "sha256"
        line = f"  {state:<8} {level:<11} {name:<32} {kind}"
        if reason and state != "missing":
            line += f"  ({reason})"
        lines.append(line)
        states.append(state)
        reasons.append(reason)

    databases = sum(1 for _, name in entries if is_database(name))
    summary = f"{databases} databases by fingerprint and {len(entries) - databases} files by sha256"
    failing = [index for index, state in enumerate(states) if state != "same"]
    if not failing:
        return lines, None, summary

    count = (f"({states.count('differs')} of {len(states)} entries differ, {states.count('missing')} missing, "
             f"{states.count('unproven')} without a fingerprint)")
    first = failing[0]
    level, name = entries[first]
    return lines, f"first difference at {level} {name}, {reasons[first]} {count}", summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build", help="a build folder, or a list written by stage_checksums.py")
    parser.add_argument("--list", default="runs/release-1.2/checksums.txt", help="the released list")
    parser.add_argument("--upto", default="atria_ics:final.gds", help="the last entry held, as LEVEL:FILE")
    parser.add_argument("--out", help="a file for the report, written also on failure")
    args = parser.parse_args()

    report = [f"base check: {args.build} against {args.list} up to {args.upto}"]
    failure = None
    try:
        level, _, name = args.upto.partition(":")
        if not name:
            raise Unreadable(f"--upto {args.upto} is not LEVEL:FILE")
        reference = StageList(args.list)
        if os.path.isdir(args.build):
            build = args.build
        elif os.path.isfile(args.build):
            build = StageList(args.build)
        else:
            raise Unreadable(f"no build folder or list at {args.build}")
        report += [f"  list {line}" for line in reference.machine]
        if not isinstance(build, str):
            report += [f"  build {line}" for line in build.machine]
        lines, failure, summary = compare(reference, build, (level, name))
        report += lines
    except (Unreadable, RuntimeError) as error:
        failure = str(error)

    if failure:
        report.append(f"base check FAIL: {failure}")
    else:
        report.append(f"base check PASS: every entry up to {level} {name} equals the list, {summary}")
    print("\n".join(report))
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as file:
            file.write("\n".join(report) + "\n")
    sys.exit(1 if failure else 0)


if __name__ == "__main__":
    main()
