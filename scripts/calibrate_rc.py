"""Wire resistance and capacitance per layer, fitted to a routed layout's extraction"""

import argparse
import re
import sys

import numpy
import odb
from openroad import Design, Tech

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


def read_spef(path):
    names = {}
    nets = {}
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                words = line.split()
                cap_scale = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2]]
            elif line.startswith("*D_NET"):
                words = line.split()
                net = names.get(words[1], words[1])
                nets[net] = [float(words[2]) * cap_scale, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                net = None
                section = None
            elif net is None and re.match(r"\*\d+ ", line):
                key, name = line.split(maxsplit=1)
                names[key] = name.strip().replace("\\", "")
            elif section == "res" and line.strip():
                nets[net][1] += float(line.split()[3])
    return nets


def net_lengths(net):
    lengths = dict.fromkeys(LAYERS, 0.0)
    vias = 0
    wire = net.getWire()
    if wire is None:
        return None
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    previous = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            previous = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            if previous is not None:
                if layer not in lengths:
                    return None
                lengths[layer] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            vias += 1
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            top, bottom = via.getTopLayer().getName(), via.getBottomLayer().getName()
            layer = bottom if layer == top else top
    return lengths, vias


def fit(rows, values):
    matrix = numpy.array(rows, dtype=float)
    used = matrix.any(axis=0)
    solution = numpy.zeros(matrix.shape[1])
    solution[used], *_ = numpy.linalg.lstsq(matrix[:, used], numpy.array(values), rcond=None)
    return solution, used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.db)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    extracted = read_spef(args.spef)

    kinds = {"signal": ([], [], []), "clock": ([], [], [])}
    missing = 0
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        name = net.getName().replace("\\", "")
        if name not in extracted:
            missing += 1
            continue
        measured = net_lengths(net)
        if measured is None:
            continue
        lengths, vias = measured
        total = sum(lengths.values()) / dbu
        if total < 20.0:
            continue
        kind = "clock" if net.getSigType() == "CLOCK" else "signal"
        rows, resistances, capacitances = kinds[kind]
        rows.append([lengths[layer] / dbu for layer in LAYERS] + [vias])
        capacitances.append(extracted[name][0])
        resistances.append(extracted[name][1])

    if not kinds["signal"][0]:
        sys.exit("calibrate_rc: no routed signal net matched the extraction")
    lines = [f"calibrate_rc: {args.db} against {args.spef}",
             f"nets fitted: {len(kinds['signal'][0])} signal, {len(kinds['clock'][0])} clock; {missing} not in the SPEF"]
    rows = kinds["signal"][0] + kinds["clock"][0]
    resistances = kinds["signal"][1] + kinds["clock"][1]
    capacitances = kinds["signal"][2] + kinds["clock"][2]
    ohms, used = fit(rows, resistances)
    farads, _ = fit([row[:-1] for row in rows], capacitances)
    lines.append(f"{'layer':10} {'length um':>12} {'ohm/um':>9} {'fF/um':>8}")
    totals = numpy.array(rows).sum(axis=0)
    for index, layer in enumerate(LAYERS):
        if used[index]:
            lines.append(f"{layer:10} {totals[index]:12.0f} {ohms[index]:9.3f} {farads[index] * 1000:8.4f}")
    lines.append(f"via        {totals[-1]:12.0f} {ohms[-1]:9.2f} ohm a via")
    for kind, (rows, resistances, capacitances) in kinds.items():
        if rows:
            length = sum(sum(row[:-1]) for row in rows)
            lines.append(f"{kind} nets: {length:.0f} um, {sum(resistances) / length:.3f} ohm/um and "
                         f"{sum(capacitances) / length * 1000:.4f} fF/um over all layers with vias")
    with open(args.out, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))


main()
