#!/usr/bin/env python3
"""Holds a build's stage databases to a released list of their checksums, in the list's order."""

import argparse
import os
import re
import sys

from stage_checksums import digest, fingerprints

PARTS = ("whole", "instances", "connections", "wires")


class Unreadable(Exception):
    pass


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
            if len(fields) == 3 and re.fullmatch(r"[0-9a-f]{64}", fields[2]):
                key = (fields[0], fields[1])
                if key in self.sha:
                    raise Unreadable(f"{path}:{number}: {fields[0]} {fields[1]} is listed twice")
                self.order.append(key)
                self.sha[key] = fields[2]
            elif len(fields) == 7 and fields[2] == "fingerprint":
                parts = dict(field.split("=", 1) for field in fields[3:] if "=" in field)
                if sorted(parts) != sorted(PARTS):
                    raise Unreadable(f"{path}:{number}: cannot read the fingerprint '{line}'")
                self.fingerprint[(fields[0], fields[1])] = parts
            else:
                raise Unreadable(f"{path}:{number}: cannot read the line '{line}'")
        if not self.order:
            raise Unreadable(f"{path} lists no checksum")


def parse_fields(text):
    return dict(field.split("=", 1) for field in text.split()[1:])


def compare(reference, build, upto):
    """Report lines and the failure, if any, of the build against the reference up to one entry."""
    if upto not in reference.order:
        raise Unreadable(f"{reference.path} does not list {upto[0]} {upto[1]}")
    entries = reference.order[:reference.order.index(upto) + 1]
    in_folder = isinstance(build, str)

    lines = []
    states = []
    for level, name in entries:
        if in_folder:
            path = os.path.join(build, level, name)
            found = digest(path) if os.path.isfile(path) else None
        else:
            found = build.sha.get((level, name))
        if found is None:
            state = "missing"
        elif found == reference.sha[(level, name)]:
            state = "same"
        else:
            state = "differs"
        states.append(state)
        lines.append(f"  {state:<8} {level:<11} {name}")

    failing = [index for index, state in enumerate(states) if state != "same"]
    if not failing:
        return lines, None
    count = f"({states.count('differs')} of {len(states)} entries differ, {states.count('missing')} missing)"

    first = failing[0]
    level, name = entries[first]
    where = f"{level} {name}"
    if states[first] == "missing":
        place = os.path.join(build, level, name) if in_folder else build.path
        return lines, f"first difference at {where}, missing in {place} {count}"

    # Fingerprint parts of the first entry that differs
    theirs = reference.fingerprint.get((level, name))
    ours = None
    if theirs and in_folder and name.endswith(".odb"):
        path = os.path.join(build, level, name)
        ours = parse_fields(fingerprints([path])[path])
    elif theirs and not in_folder:
        ours = build.fingerprint.get((level, name))
    if theirs and ours:
        parts = [part for part in PARTS[1:] if theirs[part] != ours[part]]
        detail = "fingerprint parts that differ: " + (", ".join(parts) if parts else "none, the layouts are the same")
    elif theirs:
        detail = "the build has no fingerprint of it"
    else:
        detail = f"{reference.path} holds no fingerprint of it"
    lines[first] += f"  ({detail})"
    return lines, f"first difference at {where}, {detail} {count}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build", help="a build folder, or a list written by stage_checksums.py")
    parser.add_argument("--list", default="runs/release-1.1/checksums.txt", help="the released list")
    parser.add_argument("--upto", default="atria_ics:final.gds", help="the last entry held, as LEVEL:FILE")
    parser.add_argument("--out", help="a file for the report, written also on failure")
    parser.add_argument("--pending", help="the pending list, whose row 'base_check' may name the first "
                        "stage that differs as LEVEL FILE; that difference is then reported open, not failed")
    args = parser.parse_args()

    report = [f"base check: {args.build} against {args.list} up to {args.upto}"]
    failure = None
    reference = None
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
        lines, failure = compare(reference, build, (level, name))
        report += lines
        held = len(lines)
    except (Unreadable, RuntimeError) as error:
        failure = str(error)

    # A known difference, listed with its first stage, lets the ECO go on
    listed = None
    if args.pending:
        try:
            for line in open(args.pending):
                fields = line.split()
                if fields and fields[0] == "base_check":
                    listed = " ".join(fields[1:])
        except OSError as error:
            failure = f"cannot read the pending list {args.pending}: {error.strerror}"
    # The row names the first stage from which differences are known, as
    # "first difference at LEVEL FILE"; a build that parts there or later is open
    first = re.match(r"first difference at (\S+) (\S+),", failure or "")
    known = re.match(r"first difference at (\S+) ([^\s,:;]+)", listed or "")
    accepted = False
    if failure and first and known and reference is not None:
        order = reference.order
        if (known.group(1), known.group(2)) in order and (first.group(1), first.group(2)) in order:
            # Only databases may differ: every GDS, view and netlist must still equal the release's
            others = [line.split()[1:3] for line in report if line.split()[:1] in (["differs"], ["missing"])
                      and not line.split()[2].endswith(".odb")]
            accepted = not others and \
                order.index((first.group(1), first.group(2))) >= order.index((known.group(1), known.group(2)))
        elif (known.group(1), known.group(2)) not in order:
            failure = f"the row base_check in {args.pending} names {known.group(1)} {known.group(2)}, which the list lacks"
    if accepted:
        report.append(f"base check OPEN: {failure}; only databases differ, every GDS, view and netlist "
                      f"equals the list's, and the difference is listed in {args.pending}")
        failure = None
    elif failure:
        report.append(f"base check FAIL: {failure}")
    else:
        report.append(f"base check PASS: {held} entries up to {level} {name} equal the list by sha256")
        if listed:
            report.append(f"base check note: the row base_check in {args.pending} names a difference that "
                          "this build does not have, and should be removed")
    print("\n".join(report))
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as file:
            file.write("\n".join(report) + "\n")
    sys.exit(1 if failure else 0)


if __name__ == "__main__":
    main()
