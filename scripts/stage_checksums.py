#!/usr/bin/env python3
"""Checksum of each stage's database of a build, so that two builds can be compared stage by stage."""

import argparse
import hashlib
import os
import platform
import re
import subprocess
import sys

# Stage outputs in flow order
STAGES = {
    "solve_part": ["synth.v", "floorplan.odb", "scan.odb", "pdn.odb", "global_place.odb", "place_legal.odb", "place.odb",
                   "cts_tree.odb", "cts.odb", "grt_first.odb", "grt.odb", "route_first.odb", "final.odb",
                   "eco/final.odb", "eco/final.v", "final.gds",
                   "eco/final/solve_part.lef", "eco/final/solve_part_slow.lib",
                   "eco/final/solve_part_typ.lib", "eco/final/solve_part_fast.lib"],
    "atria_ics": ["synth.v", "floorplan.odb", "scan.odb", "pdn.odb", "global_place.odb", "place_legal.odb", "place.odb",
                  "cts_tree.odb", "cts.odb", "grt_first.odb", "grt.odb", "route_first.odb", "final.odb",
                  "eco/clock/final.odb", "eco/final.odb", "eco/antenna/final.odb", "eco/antenna/final.v", "final.gds"],
}

HEADER = "# sha256 of each stage's database, written by scripts/stage_checksums.py"
FINGERPRINT_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "layout_fingerprint.py")
FLAGS = ("avx2", "fma", "avx512f")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def fingerprints(paths):
    """The fingerprint fields of each database, from one OpenROAD process."""
    if not paths:
        return {}
    command = ["openroad", "-python", "-exit", "-threads", "1", FINGERPRINT_SCRIPT] + list(paths)
    try:
        result = subprocess.run(command, capture_output=True, text=True)
    except OSError as error:
        raise RuntimeError(f"cannot run openroad: {error}")
    found = {}
    for line in result.stdout.splitlines():
        if line.startswith("fingerprint "):
            fields, path = line.rsplit(" ", 1)
            found[path] = fields
    missing = [path for path in paths if path not in found]
    if result.returncode != 0 or missing:
        # Keep the tool's message and drop its stack trace
        tail = [line for line in (result.stderr or result.stdout).splitlines()
                if line.strip() and not re.match(r"\s*\d+# |Stack trace", line)][-3:]
        raise RuntimeError(f"layout_fingerprint exited with {result.returncode}, no fingerprint of "
                           + (", ".join(missing) or "-") + "\n" + "\n".join(tail))
    return found


def machine_lines():
    cpu = {}
    flags = set()
    with open("/proc/cpuinfo") as file:
        for line in file:
            key, _, value = line.partition(":")
            key, value = key.strip(), value.strip()
            if key == "flags":
                flags = set(value.split())
            elif key in ("model name", "cpu family", "model", "stepping") and key not in cpu:
                cpu[key] = value
    have = [flag for flag in FLAGS if flag in flags]
    lack = [flag for flag in FLAGS if flag not in flags]
    library = " ".join(platform.libc_ver()) or "unknown"
    try:
        version = subprocess.run(["openroad", "-version"], capture_output=True, text=True).stdout.strip()
    except OSError:
        version = "not found"
    return [f"# machine: {cpu.get('model name', 'unknown')}, family {cpu.get('cpu family', '?')} "
            f"model {cpu.get('model', '?')} stepping {cpu.get('stepping', '?')}, {os.cpu_count()} processors",
            "# machine: flags " + (" ".join(have) or "none") + (", no " + " ".join(lack) if lack else ""),
            f"# machine: C library {library}, OpenROAD {version or 'unknown'}, THREADS={os.environ.get('THREADS', 'unset')}"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", help="the build folder")
    parser.add_argument("--out", required=True, help="the list to write")
    args = parser.parse_args()

    lines = []
    missing = []
    databases = []
    for level, files in STAGES.items():
        for name in files:
            path = os.path.join(args.build, level, name)
            if not os.path.exists(path):
                missing.append(f"{level}/{name}")
                continue
            lines.append(f"{level:<11} {name:<32} {digest(path)}")
            if name.endswith(".odb"):
                databases.append((level, name, path))
    if missing:
        sys.exit("stage_checksums: missing " + ", ".join(missing))

    # A failed fingerprint still leaves the sha256 list written, and the
    # script then exits non-zero
    failure = None
    try:
        found = fingerprints([path for _, _, path in databases])
        lines += [f"{level:<11} {name:<32} {found[path]}" for level, name, path in databases]
    except RuntimeError as error:
        failure = str(error)

    with open(args.out, "w") as file:
        file.write(HEADER + "\n")
        file.write("\n".join(machine_lines()) + "\n")
        file.write("\n".join(lines) + "\n")
    if failure:
        sys.exit(f"stage_checksums: fingerprints failed, {args.out} holds sha256 only: {failure}")
    print(f"stage_checksums: {len(lines) - len(databases)} files and {len(databases)} fingerprints in {args.out}")


if __name__ == "__main__":
    main()
