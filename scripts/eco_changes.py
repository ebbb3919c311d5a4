#!/usr/bin/env python3
"""What a metal-only ECO changed between two DEFs of one level: cells, nets routed again, and masks."""

import argparse
import collections
import re
import sys

SEGMENT_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOROUTE", "NEW", "SHIELD"}


def read_vias(lines):
    """Layers of each via in a LEF or a DEF VIAS section."""
    vias = {}
    name = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0].upper() == "VIA" and len(words) >= 2:
            name = words[1]
            vias[name] = []
        elif words[0] == "-" and len(words) >= 2 and name is not None and name != "DEF":
            name = words[1]
            vias[name] = []
        elif name is not None and words[0] in ("LAYER", "+") and len(words) >= 2:
            if words[0] == "LAYER":
                vias[name].append(words[1])
            elif words[1] == "LAYERS":
                vias[name].extend(words[2:5])
        elif words[0] == "END" and len(words) >= 2 and words[1] == name:
            name = None
    return {via: layers for via, layers in vias.items() if layers}


def sections(path):
    """Components, nets and special nets of a DEF as text blocks by name, and its via section."""
    text = open(path).read()
    found = {}
    for section in ("VIAS", "COMPONENTS", "NETS", "SPECIALNETS"):
        match = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.S | re.M)
        if match is None:
            sys.exit(f"eco_changes: {path} has no {section} section")
        found[section] = match.group(1)
    return found


def items(block):
    """Statements of a section, each from '- NAME' to ';', by name."""
    result = {}
    for statement in re.split(r";\s*\n", block):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("- "):
            sys.exit(f"eco_changes: unparsed statement: {statement[:80]}")
        name = statement.split()[1]
        result[name] = statement
    return result


def segments(statement):
    """Routed segments of a net, each as (layer, text), with its connections apart."""
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    connections = []
    routes = []
    current = None
    index = 2
    while index < len(words):
        word = words[index]
        if word == "(" and current is None:
            end = words.index(")", index)
            connections.append(" ".join(words[index + 1:end]))
            index = end + 1
            continue
        if word in SEGMENT_KEYWORDS:
            current = []
            routes.append(current)
        elif word == "+":
            current = None
        elif current is not None:
            current.append(word)
        index += 1
    return sorted(connections), [" ".join(route) for route in routes if route]


def masks(route, vias, layers):
    """Layers that one routed segment draws on."""
    words = route.split()
    found = set()
    points = words.count("(")
    if words and words[0] in layers and (points >= 2 or "RECT" in words):
        found.add(words[0])
    for word in words[1:]:
        if word in vias:
            found.update(vias[word])
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF of the released layout")
    parser.add_argument("--eco", required=True, help="DEF after the ECO")
    parser.add_argument("--lef", required=True, nargs="+", help="technology LEF and any LEF with vias")
    parser.add_argument("--out", required=True, help="report to write")
    args = parser.parse_args()

    vias = {}
    layers = set()
    for lef in args.lef:
        lines = open(lef).read().splitlines()
        vias.update(read_vias(lines))
        for line in lines:
            words = line.split()
            if len(words) == 2 and words[0] == "LAYER":
                layers.add(words[1])
    base = sections(args.base)
    eco = sections(args.eco)
    vias.update(read_vias(base["VIAS"].splitlines()))
    vias.update(read_vias(eco["VIAS"].splitlines()))

    # Cells: same names, masters, places and orientations
    base_cells = items(base["COMPONENTS"])
    eco_cells = items(eco["COMPONENTS"])
    added = sorted(set(eco_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(eco_cells))
    changed = sorted(name for name in set(base_cells) & set(eco_cells)
                     if " ".join(base_cells[name].split()) != " ".join(eco_cells[name].split()))

    # Nets: connections and wires
    base_nets = items(base["NETS"])
    eco_nets = items(eco["NETS"])
    new_nets = sorted(set(eco_nets) - set(base_nets))
    gone_nets = sorted(set(base_nets) - set(eco_nets))
    rerouted = []
    reconnected = []
    drawn = collections.Counter()
    for name in sorted(set(base_nets) | set(eco_nets)):
        before = segments(base_nets[name]) if name in base_nets else ([], [])
        after = segments(eco_nets[name]) if name in eco_nets else ([], [])
        if before[0] != after[0]:
            reconnected.append(name)
        difference = collections.Counter(before[1])
        difference.subtract(collections.Counter(after[1]))
        moved = [route for route, count in difference.items() if count != 0]
        if moved:
            rerouted.append(name)
            for route in moved:
                for layer in masks(route, vias, layers):
                    drawn[layer] += 1
    special_same = " ".join(base["SPECIALNETS"].split()) == " ".join(eco["SPECIALNETS"].split())

    order = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
             "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
    changed_masks = sorted(drawn, key=lambda layer: order.index(layer) if layer in order else len(order))
    lines = [
        f"cells: {len(added)} added, {len(removed)} removed, {len(changed)} moved or changed",
        f"nets: {len(reconnected)} with changed connections ({len(new_nets)} new, {len(gone_nets)} gone), "
        f"{len(rerouted)} with changed wires",
        f"special nets: {'unchanged' if special_same else 'CHANGED'}",
        f"masks changed: {len(changed_masks)} ({' '.join(changed_masks) or 'none'})",
    ]
    lines += [f"  {layer}: {drawn[layer]} segments" for layer in changed_masks]
    lines += [f"cell {name}: {kind}" for kind, names in (("added", added), ("removed", removed),
                                                         ("moved or changed", changed)) for name in names]
    lines += [f"net {name}: wires changed{' and connections' if name in reconnected else ''}" for name in rerouted]
    lines += [f"net {name}: connections changed, wires not" for name in reconnected if name not in rerouted]
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines[:4 + len(changed_masks)]))


if __name__ == "__main__":
    main()
