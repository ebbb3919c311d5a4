#!/usr/bin/env python3
"""Logic cells of a synthesized level, per unit, from the Yosys JSON netlist."""
import json
import re
import sys


def classify(cell_type):
    if re.match(r"sg13g2_buf_\d+$", cell_type):
        return "buffers"
    if cell_type in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "ties"
    if cell_type.startswith("RM_IHPSG13_"):
        return "srams"
    if not cell_type.startswith("sg13g2_"):
        return "blocks"
    if re.match(r"sg13g2_s?df", cell_type):
        return "flops"
    return "gates"


def totals(modules, name, cache):
    if name in cache:
        return cache[name]
    counts = {"gates": 0, "flops": 0, "buffers": 0, "ties": 0, "srams": 0, "blocks": 0}
    for cell in modules[name]["cells"].values():
        kind = cell["type"]
        if kind in modules and not modules[kind].get("attributes", {}).get("blackbox"):
            for key, value in totals(modules, kind, cache).items():
                counts[key] += value
        else:
            counts[classify(kind)] += 1
    cache[name] = counts
    return counts


def main(netlist, top, report):
    modules = json.load(open(netlist))["modules"]
    if top not in modules:
        sys.exit(f"synth_stats: {top} is not in {netlist}")
    cache = {}
    rows = []
    for instance, cell in sorted(modules[top]["cells"].items()):
        if cell["type"] in modules and not modules[cell["type"]].get("attributes", {}).get("blackbox"):
            unit = cell["type"].split("$")[0]
            rows.append((instance, unit, totals(modules, cell["type"], cache)))
    whole = totals(modules, top, cache)
    glue = {key: whole[key] - sum(row[2][key] for row in rows) for key in whole}
    rows.append(("(top glue)", top, glue))

    def logic(counts):
        return counts["gates"] + counts["flops"]

    lines = [f"level {top}: {logic(whole)} logic cells ({whole['flops']} flops), "
             f"{whole['buffers']} buffers and {whole['ties']} ties aside, "
             f"{whole['srams']} SRAMs, {whole['blocks']} hardened blocks", ""]
    lines.append(f"{'instance':<34} {'unit':<18} {'logic':>7} {'flops':>7} {'buffers':>8} {'ties':>5} {'srams':>6}")
    for instance, unit, counts in rows:
        lines.append(f"{instance:<34} {unit:<18} {logic(counts):>7} {counts['flops']:>7} "
                     f"{counts['buffers']:>8} {counts['ties']:>5} {counts['srams']:>6}")
    by_unit = {}
    for _, unit, counts in rows:
        by_unit[unit] = by_unit.get(unit, 0) + logic(counts)
    lines += ["", f"{'unit':<18} {'logic':>7}"]
    lines += [f"{unit:<18} {count:>7}" for unit, count in sorted(by_unit.items(), key=lambda item: -item[1])]
    open(report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines[:1]))


if __name__ == "__main__":
    main(*sys.argv[1:4])
