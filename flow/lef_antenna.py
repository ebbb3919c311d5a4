"""Antenna figures on the pins of a hardened level's abstract LEF."""

import argparse
import re
import sys

import odb


# OpenROAD's abstract states no antenna values, so the top's antenna repair and
# sign-off would see neither the gates behind an input nor the diffusion
# behind a pin. Each pin gets the gate and diffusion areas of the cells on its
# net inside the level, on the pin's own layer.
def pin_figures(block):
    figures = {}
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        gate = 0.0
        diffusion = 0.0
        for iterm in net.getITerms():
            mterm = iterm.getMTerm()
            diffusion += sum(area for area, _ in mterm.getDiffArea())
            if mterm.hasDefaultAntennaModel():
                gate += sum(area for area, _ in mterm.getDefaultAntennaModel().getGateArea())
        layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
        if len(layers) != 1:
            sys.exit(f"lef_antenna: pin {bterm.getName()} is on {sorted(layers) or 'no layer'}, not on one layer")
        figures[bterm.getName()] = (gate, diffusion, layers.pop())
    return figures


def annotate(text, figures):
    done = set()

    def add(match):
        name = match.group(2)
        if name not in figures:
            return match.group(0)
        gate, diffusion, layer = figures[name]
        lines = []
        if diffusion > 0:
            lines.append(f"    ANTENNADIFFAREA {diffusion:.4f} LAYER {layer} ;\n")
        if gate > 0:
            lines.append("    ANTENNAMODEL OXIDE1 ;\n")
            lines.append(f"    ANTENNAGATEAREA {gate:.4f} LAYER {layer} ;\n")
        done.add(name)
        return match.group(1) + "".join(lines) + match.group(3)

    pin = re.compile(r"(  PIN (\S+)\n(?:    (?!PORT)[^\n]*\n)*?)(    PORT\n)")
    text = pin.sub(add, text)
    missing = sorted(set(figures) - done)
    if missing:
        sys.exit(f"lef_antenna: {len(missing)} pins not found in the LEF, e.g. {missing[0]}")
    return text, len(done)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, help="the level's routed database")
    parser.add_argument("--lef", required=True, help="the abstract LEF, annotated in place")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    if odb.read_db(db, args.db) is None:
        sys.exit(f"lef_antenna: cannot read {args.db}")
    figures = pin_figures(db.getChip().getBlock())
    with open(args.lef) as file:
        text = file.read()
    if "ANTENNAGATEAREA" in text:
        sys.exit(f"lef_antenna: {args.lef} already has antenna figures")
    text, count = annotate(text, figures)
    with open(args.lef, "w") as file:
        file.write(text)

    unprotected = sorted(name for name, (gate, diffusion, _) in figures.items() if gate > 0 and diffusion == 0)
    print(f"lef_antenna: {count} pins annotated in {args.lef}; "
          f"{len(unprotected)} pins with gates and no diffusion" + (f", e.g. {unprotected[0]}" if unprotected else ""))


if __name__ == "__main__":
    main()
