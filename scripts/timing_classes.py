"""Failing setup endpoints sorted into the classes of the 125 MHz plan"""

import argparse
import csv
import re
import sys

# First matching rule wins: (class, pattern on the startpoint, pattern on the endpoint)
CLASSES = {
    "solve_part": [
        ("resets", r"^rst_n$", r""),
        ("bank reads", r"^g_bank\[\d+\]\.bank/sram/", r""),
        ("ports in (sv_*, rf_*)", r"^(sv_|rf_)", r""),
        ("ports out (rs_*)", r"", r"^rs_"),
        ("broadcast into the port", r"", r"^port/"),
        ("returns (rounding)", r"^round/", r""),
        ("returns (rounding)", r"", r"^round/"),
        ("lanes and product tree", r"", r"^g_lane\[\d+\]\.lane/"),
        ("banks", r"", r"^g_bank\[\d+\]\.bank/"),
    ],
    "atria_ics": [
        ("resets", r"^(rst_n|ring_rst_n|u_core_reset/|u_ring_reset/|u_core_reset_ring/)", r""),
        ("broadcast and refill into the partitions", r"", r"^u_part\d/(sv_|rf_)"),
        ("returns from the partitions", r"^u_part\d/rs_", r""),
        ("output mux", r"", r"^(ob_|u_collect/)"),
        ("ports", r"^(me_|ob_ready)", r""),
        ("ports", r"", r"^me_"),
        ("engine reciprocal and multiply", r"", r"^u_engine/(datapath|reciprocal)/"),
        ("engine reciprocal and multiply", r"^u_engine/(datapath|reciprocal)/", r""),
        ("engine control", r"", r"^u_engine/"),
        ("lookup and SRAM reads", r"", r"^u_lookup/"),
        ("dispatch", r"", r"^u_dispatch/"),
        ("input", r"", r"^u_input/"),
    ],
}


def classify(level, start, end):
    for name, start_pattern, end_pattern in CLASSES[level]:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(CLASSES))
    parser.add_argument("endpoints")
    args = parser.parse_args()

    with open(args.endpoints) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if rows and set(rows[0]) != {"slack", "start", "end", "stages", "max_load_ff", "load_driver", "driver_cell"}:
        sys.exit(f"timing_classes: unexpected columns in {args.endpoints}")
    classes = {}
    for row in rows:
        name = classify(args.level, row["start"].replace("\\", ""), row["end"].replace("\\", ""))
        entry = classes.setdefault(name, {"count": 0, "failing": 0, "worst": None})
        entry["count"] += 1
        entry["failing"] += float(row["slack"]) < 0
        if entry["worst"] is None or float(row["slack"]) < float(entry["worst"]["slack"]):
            entry["worst"] = row
    print(f"{args.level}: {len(rows)} endpoints in {len(classes)} classes")
    print(f"{'class':42} {'count':>5} {'below 0':>7} {'worst':>7}  worst path, and its largest load")
    for name, entry in sorted(classes.items(), key=lambda item: float(item[1]["worst"]["slack"])):
        worst = entry["worst"]
        print(f"{name:42} {entry['count']:5d} {entry['failing']:7d} {float(worst['slack']):7.3f}  {worst['start']} -> {worst['end']}, "
              f"{worst['stages']} stages, {worst['driver_cell']} into {worst['max_load_ff']} fF")


main()
