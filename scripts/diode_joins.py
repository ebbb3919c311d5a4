#!/usr/bin/env python3
"""Diode joins at the partition's inputs, read from the routed DEF.

The top's wires join a partition input on its pin's layer, so the gates
behind the pin are protected while a lower metal is etched only by a diode
that the partition joins to the pin on that layer or below. The partition's
abstract states the diode's diffusion on each input pin (flow/lef_antenna.py),
and this check holds the layout to it: for every input pin and every layer
from the pin's own upward, the conductor that holds the pin, made of that
layer and those below it, holds an antenna diode wherever it holds a gate.

It also reports, without judging them, the diodes beside far-driven SRAM
inputs that join their SRAM pin's conductor on Metal2 or below.

Any line of the DEF's routing that it cannot read stops it with a failure.
"""
import argparse
import collections
import re
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
LAYER_NUMBER = {name: index + 1 for index, name in enumerate(LAYERS)}
VIAS = {"Via1": (1, 2), "Via2": (2, 3), "Via3": (3, 4), "Via4": (4, 5), "TopVia1": (5, 6), "TopVia2": (6, 7)}
DIODE = "sg13g2_antennanp"


class Unreadable(Exception):
    pass


def via_layers(name):
    for prefix in sorted(VIAS, key=len, reverse=True):
        if name.startswith(prefix):
            return VIAS[prefix]
    raise Unreadable(f"via {name} has no known layers")


def read_lefs(paths):
    """Macro sizes, pin shapes and directions, and default wire widths."""
    macros = {}
    widths = {}
    for path in paths:
        macro = pin = layer = tech_layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {"size": None, "pins": collections.defaultdict(list), "dir": {}}
                elif words[0] == "LAYER" and macro is None and len(words) == 2:
                    tech_layer = words[1]
                elif macro is None and tech_layer in LAYER_NUMBER and words[0] == "WIDTH" \
                        and LAYER_NUMBER[tech_layer] not in widths:
                    widths[LAYER_NUMBER[tech_layer]] = float(words[1])
                elif macro and words[0] == "SIZE":
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    macros[macro]["dir"][pin] = "INPUT"
                elif macro and pin and words[0] == "DIRECTION":
                    macros[macro]["dir"][pin] = words[1]
                elif macro and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif macro and pin and words[0] == "LAYER":
                    layer = LAYER_NUMBER.get(words[1])
                elif macro and pin and words[0] == "RECT" and layer:
                    macros[macro]["pins"][pin].append((layer, *map(float, words[1:5])))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return macros, widths


def oriented(rect, width, height, orient):
    x1, y1, x2, y2 = rect
    if orient == "N":
        return x1, y1, x2, y2
    if orient == "FS":
        return x1, height - y2, x2, height - y1
    if orient == "FN":
        return width - x2, y1, width - x1, y2
    if orient == "S":
        return width - x2, height - y2, width - x1, height - y1
    raise Unreadable(f"orientation {orient} is not handled")


def read_def(path):
    components, pins, nets = {}, {}, {}
    section = None
    pending = []
    net = None
    header = False
    units = None
    with open(path) as def_file:
        for line in def_file:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif re.match(r"(COMPONENTS|PINS|NETS) \d+", text):
                section = text.split()[0]
            elif text.startswith("END "):
                section = None
            elif section == "COMPONENTS" and text.startswith("- "):
                match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if match:
                    components[match.group(1).replace("\\", "")] = (
                        match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
            elif section == "PINS":
                pending.append(text)
                if text.endswith(";"):
                    whole = " ".join(pending)
                    pending = []
                    name = re.match(r"- (\S+) ", whole)
                    shape = re.search(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", whole)
                    place = re.search(r"(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", whole)
                    direction = re.search(r"DIRECTION (\S+)", whole)
                    use = re.search(r"USE (\S+)", whole)
                    if not (name and shape and place and direction):
                        raise Unreadable(f"pin entry not read: {whole[:120]}")
                    if shape.group(1) not in LAYER_NUMBER:
                        raise Unreadable(f"pin {name.group(1)} on unknown layer {shape.group(1)}")
                    x, y = int(place.group(1)), int(place.group(2))
                    pins[name.group(1)] = {
                        "layer": LAYER_NUMBER[shape.group(1)], "dir": direction.group(1),
                        "use": use.group(1) if use else "SIGNAL",
                        "rect": (x + int(shape.group(2)), y + int(shape.group(3)),
                                 x + int(shape.group(4)), y + int(shape.group(5)))}
            elif section == "NETS":
                if text.startswith("- "):
                    net = text.split()[1].replace("\\", "")
                    nets[net] = {"terms": [], "route": []}
                    header = True
                if net is None:
                    continue
                in_header = header
                if in_header:
                    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0]):
                        nets[net]["terms"].append((inst.replace("\\", ""), pin))
                if "+" in text:
                    header = False
                if "+ ROUTED" in text:
                    nets[net]["route"].append(text.split("+ ROUTED", 1)[1])
                elif text.startswith("NEW "):
                    nets[net]["route"].append(text[4:])
                elif not in_header and not text.startswith("+") and text != ";":
                    raise Unreadable(f"routing line not read in net {net}: {text[:120]}")
                if text.endswith(";"):
                    net = None
    if units is None:
        raise Unreadable("no UNITS DISTANCE MICRONS line")
    return units, components, pins, nets


def route_items(statements, half_widths):
    """Wires, patches and vias of a net: (layers, rectangle)."""
    items = []
    for statement in statements:
        words = statement.replace(";", " ").split()
        if not words or words[0] not in LAYER_NUMBER:
            raise Unreadable(f"routing statement not read: {statement[:120]}")
        layer = LAYER_NUMBER[words[0]]
        points = []
        index = 1
        last = None
        while index < len(words):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                if len(values) not in (2, 3):
                    raise Unreadable(f"point not read: {statement[:120]}")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                last = (x, y)
                points.append(last)
                index = close + 1
            elif word == "RECT":
                if last is None:
                    raise Unreadable(f"patch without a point: {statement[:120]}")
                dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
                items.append(((layer,), (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)))
                index += 7
            elif word in ("MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE"):
                raise Unreadable(f"routing keyword {word} is not handled: {statement[:120]}")
            else:
                if last is None:
                    raise Unreadable(f"via without a point: {statement[:120]}")
                items.append((via_layers(word), (last[0], last[1], last[0], last[1])))
                index += 1
        half = half_widths[layer]
        for start, end in zip(points, points[1:]):
            items.append(((layer,), (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                                     max(start[0], end[0]) + half, max(start[1], end[1]) + half)))
    return items


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def groups(items, terminals, cutoff):
    """Terminal names grouped by the conductor of layers up to cutoff that joins them."""
    nodes = [item for item in items if max(item[0]) <= cutoff]
    nodes += [((layer,), rect) for _, layer, rect in terminals]
    parent = list(range(len(nodes)))

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for first in range(len(nodes)):
        for second in range(first + 1, len(nodes)):
            if set(nodes[first][0]) & set(nodes[second][0]) and touch(nodes[first][1], nodes[second][1]):
                parent[find(first)] = find(second)
    offset = len(nodes) - len(terminals)
    joined = collections.defaultdict(list)
    for index, terminal in enumerate(terminals):
        joined[find(offset + index)].append(terminal[0])
    return list(joined.values())


def terminals_of(net, units, components, pins, macros):
    """(kind:name, layer, rectangle) for each pin shape on the net."""
    terminals = []
    for inst, pin in net["terms"]:
        if inst == "PIN":
            entry = pins[pin]
            terminals.append((f"port:{pin}", entry["layer"], entry["rect"]))
            continue
        if inst not in components:
            raise Unreadable(f"instance {inst} is not placed")
        master, x, y, orient = components[inst]
        if master not in macros:
            raise Unreadable(f"no LEF for {master}")
        macro = macros[master]
        width, height = macro["size"]
        if master == DIODE:
            kind = "diode"
        elif macro["dir"].get(pin) == "OUTPUT":
            kind = "driver"
        else:
            kind = "gate"
        shapes = macro["pins"].get(pin)
        if not shapes:
            raise Unreadable(f"{master} has no shape for pin {pin}")
        for layer, *rect in shapes:
            x1, y1, x2, y2 = oriented(rect, width, height, orient)
            terminals.append((f"{kind}:{inst}/{pin}", layer, (x + round(x1 * units), y + round(y1 * units),
                                                               x + round(x2 * units), y + round(y2 * units))))
    return terminals


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--label", default="")
    args = parser.parse_args()
    label = f" ({args.label})" if args.label else ""

    try:
        macros, widths = read_lefs(args.lef)
        units, components, pins, nets = read_def(args.def_file)
        half_widths = {layer: round(width * units / 2) for layer, width in widths.items()}
        if set(half_widths) < set(range(1, 6)):
            raise Unreadable("the technology LEF gives no width for some routing layers")
        net_of_pin = {}
        for name, net in nets.items():
            for inst, pin in net["terms"]:
                if inst == "PIN":
                    net_of_pin[pin] = name

        failures = []
        inputs = 0
        for pin, entry in sorted(pins.items()):
            if entry["dir"] != "INPUT" or entry["use"] in ("POWER", "GROUND"):
                continue
            inputs += 1
            if pin not in net_of_pin:
                failures.append(f"{pin}: no net")
                continue
            net = nets[net_of_pin[pin]]
            terminals = terminals_of(net, units, components, pins, macros)
            if not any(name.startswith("diode:") for name, _, _ in terminals):
                failures.append(f"{pin}: no diode on its net")
                continue
            if not net["route"]:
                failures.append(f"{pin}: its net is not routed")
                continue
            items = route_items(net["route"], half_widths)
            top = max(max(layers) for layers, _ in items)
            for cutoff in range(entry["layer"], top + 1):
                bad = None
                for group in groups(items, terminals, cutoff):
                    if f"port:{pin}" not in group:
                        continue
                    gates = sorted({name[5:] for name in group if name.startswith("gate:")})
                    if gates and not any(name.startswith("diode:") for name in group):
                        bad = gates
                if bad:
                    failures.append(f"{pin} (pin on {LAYERS[entry['layer'] - 1]}): reaches "
                                    f"{', '.join(bad[:3])} through {LAYERS[cutoff - 1]} and below without its diode")
                    break

        # SRAM input diodes, reported only
        sram_diodes = 0
        sram_joined = 0
        for name, net in nets.items():
            terminals = None
            for inst, pin in net["terms"]:
                if not inst.startswith("sram_input_diode_"):
                    continue
                sram_diodes += 1
                terminals = terminals or terminals_of(net, units, components, pins, macros)
                items = route_items(net["route"], half_widths)
                srams = {f"gate:{other}/{other_pin}" for other, other_pin in net["terms"]
                         if other in components and components[other][0].startswith("RM_IHPSG13")}
                for group in groups(items, terminals, 2):
                    if f"diode:{inst}/{pin}" in group and srams & set(group):
                        sram_joined += 1
                        break
    except (Unreadable, OSError, KeyError, ValueError) as error:
        print(f"diode joins FAIL{label}: cannot read the layout: {error}")
        return 1

    for failure in failures:
        print(f"  {failure}")
    print(f"SRAM input diodes: {sram_joined} of {sram_diodes} join their SRAM pin on Metal2 or below")
    if inputs == 0:
        print(f"diode joins FAIL{label}: no partition inputs found")
        return 1
    if failures:
        print(f"diode joins FAIL{label}: {len(failures)} of {inputs} inputs reach a gate without their diode")
        return 1
    print(f"diode joins PASS{label}: each of {inputs} inputs reaches its gates only with its diode, "
          f"on its pin's layer and every layer above")
    return 0


if __name__ == "__main__":
    sys.exit(main())
