#!/usr/bin/env python3
"""Patched copy of the RTL, bench and models for an ECO, with a design.json that names the copy's files."""

import argparse
import json
import os
import shutil
import subprocess
import sys

COPIED = ["rtl", "tb", "model", "design.json"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True, help="patch for patch -p1 from the project's root")
    parser.add_argument("--out", required=True, help="folder of the copy, emptied first")
    args = parser.parse_args()

    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)
    for name in COPIED:
        if os.path.isdir(name):
            shutil.copytree(name, os.path.join(args.out, name))
        else:
            shutil.copy(name, args.out)
    with open(args.patch) as patch:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", args.out],
                                stdin=patch, capture_output=True, text=True)
    if result.returncode != 0 or "FAILED" in result.stdout:
        sys.exit(f"eco_source: {args.patch} does not apply:\n{result.stdout}{result.stderr}")

    # Files that the copy holds are read from it, the rest (test data) from the project
    path = os.path.join(args.out, "design.json")
    design = json.load(open(path))

    def relocate(names):
        return [os.path.join(args.out, name) if os.path.exists(os.path.join(args.out, name)) else name
                for name in names]

    design["files"] = relocate(design["files"])
    design["bench"]["files"] = relocate(design["bench"]["files"])
    with open(path, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")
    changed = [line.split()[-1] for line in result.stdout.splitlines() if line.startswith("patching file")]
    print(f"eco_source: {args.patch} applied in {args.out} to {', '.join(changed)}")


if __name__ == "__main__":
    main()
