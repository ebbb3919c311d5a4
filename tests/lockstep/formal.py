#!/usr/bin/env python3
"""Equivalence of this checkout's RTL with release 1.2's under eqy, registers matched by name."""

import argparse
import glob
import json
import os
import subprocess
import re
import signal
import sys

PREFIX = "ref12_"
SRAMS = ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist",
         "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]


def read_script(files, top, threads):
    """Yosys commands that read one design with its hierarchy, the kit's SRAMs and clock gate as black boxes."""
    sram_views = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
    lines = ["plugin -i slang"]
    for sram in SRAMS:
        lines.append(f"read_liberty -lib {sram_views}/{sram}_typ_1p20V_25C.lib")
    lines.append(f"read_verilog -lib {os.path.abspath('tb/models/sg13g2_slgcp_1.v')}")
    lines.append(f"read_slang -D FUNCTIONAL --ignore-assertions --keep-hierarchy --threads {threads} --top {top} "
                 + " ".join(os.path.abspath(name) for name in files))
    lines += [f"hierarchy -check -top {top}", "proc", "memory", "opt_clean"]
    return lines


def unprefixed(reference, listing, folder):
    """The reference copy with its prefix taken off again, so that modules, instances and registers of both
    designs have the same names."""
    os.makedirs(folder, exist_ok=True)
    names = []
    for line in listing:
        if not line or line.startswith("#"):
            continue
        text = open(os.path.join(reference, line)).read()
        target = os.path.join(folder, line[len(PREFIX):] if line.startswith(PREFIX) else line)
        with open(target, "w") as handle:
            handle.write(re.sub(r"\b" + PREFIX, "", text))
        names.append(target)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json", help="design file of the RTL under test")
    parser.add_argument("--reference", default="tests/reference/rtl_1.2", help="folder of the reference copy")
    parser.add_argument("--out", required=True, help="work folder, emptied first")
    parser.add_argument("--jobs", type=int, default=1, help="partitions proven at once")
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds for the whole proof")
    args = parser.parse_args()

    if "PDK_ROOT" not in os.environ:
        sys.exit("formal: PDK_ROOT is not set")
    design = json.load(open(args.design))
    listing = [line.strip() for line in open(os.path.join(args.reference, "files.txt"))]
    reference_top = next(line.split()[2] for line in listing if line.startswith("# top "))
    if reference_top != PREFIX + design["top"]:
        sys.exit(f"formal: the reference's top is {reference_top}, not {PREFIX}{design['top']}")
    os.makedirs(args.out, exist_ok=True)
    reference_files = unprefixed(args.reference, listing, os.path.join(args.out, "reference"))
    config = os.path.join(args.out, "lockstep.eqy")
    with open(config, "w") as handle:
        handle.write("[options]\nsplitnets on\n\n[gold]\n")
        handle.write("\n".join(read_script(reference_files, design["top"], args.jobs)) + "\n\n[gate]\n")
        handle.write("\n".join(read_script(design["files"], design["top"], args.jobs)) + "\n\n")
        handle.write("[strategy sat]\nuse sat\ndepth 5\n")

    work = os.path.join(args.out, "work")
    log = os.path.join(args.out, "eqy.log")
    with open(log, "w") as handle:
        process = subprocess.Popen(["eqy", "-f", "-j", str(args.jobs), "-d", work, config], stdout=handle,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            sys.exit(f"formal: eqy did not decide within {args.timeout:.0f} s, see {log}")

    # Every partition must have been proven by the strategy
    statuses = {}
    for path in glob.glob(os.path.join(work, "strategies", "*", "*", "status")):
        partition = path.split(os.sep)[-3]
        statuses[partition] = open(path).read().split()[0] if open(path).read().split() else "EMPTY"
    proven = sorted(name for name, status in statuses.items() if status == "PASS")
    open_partitions = sorted(name for name, status in statuses.items() if status != "PASS")
    summary = [line for line in open(log).read().splitlines()
               if "DONE" in line or "ERROR" in line or ("Warning" in line and "Ignoring boxed module" not in line)]
    for line in summary[-5:]:
        print(line)
    if code != 0 or not statuses or open_partitions or not os.path.exists(os.path.join(work, "PASS")):
        for name in open_partitions[:20]:
            print(f"formal: partition {name} is {statuses[name]}")
        sys.exit(f"formal: no proof (eqy exit {code}, {len(proven)} of {len(statuses)} partitions proven), see {log}")
    print(f"LOCKSTEP FORMAL PASS: {len(proven)} partitions proven equivalent, see {log}")


if __name__ == "__main__":
    main()
