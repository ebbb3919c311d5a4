#!/usr/bin/env python3
"""Checksum of each stage's database of a build, so that two builds can be compared stage by stage."""

import argparse
import hashlib
import os
import sys

# Stage outputs in flow order
STAGES = {
    "solve_part": ["synth.v", "floorplan.odb", "scan.odb", "pdn.odb", "global_place.odb", "place.odb",
                   "cts_tree.odb", "cts.odb", "grt_first.odb", "grt.odb", "route_first.odb", "final.odb",
                   "eco/final.odb", "eco/final.v", "final.gds",
                   "eco/final/solve_part.lef", "eco/final/solve_part_slow.lib",
                   "eco/final/solve_part_typ.lib", "eco/final/solve_part_fast.lib"],
    "atria_ics": ["synth.v", "floorplan.odb", "scan.odb", "pdn.odb", "global_place.odb", "place.odb",
                  "cts_tree.odb", "cts.odb", "grt_first.odb", "grt.odb", "route_first.odb", "final.odb",
                  "eco/clock/final.odb", "eco/final.odb", "eco/antenna/final.odb", "eco/antenna/final.v", "final.gds"],
}


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", help="the build folder")
    parser.add_argument("--out", required=True, help="the list to write")
    args = parser.parse_args()

    lines = []
    missing = []
    for level, files in STAGES.items():
        for name in files:
            path = os.path.join(args.build, level, name)
            if not os.path.exists(path):
                missing.append(f"{level}/{name}")
                continue
            lines.append(f"{level:<11} {name:<32} {digest(path)}")
    if missing:
        sys.exit("stage_checksums: missing " + ", ".join(missing))

    with open(args.out, "w") as file:
        file.write("# sha256 of each stage's database, written by scripts/stage_checksums.py\n")
        file.write("\n".join(lines) + "\n")
    print(f"stage_checksums: {len(lines)} files in {args.out}")


if __name__ == "__main__":
    main()
