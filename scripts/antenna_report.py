#!/usr/bin/env python3
"""Gates over the antenna limit in a KLayout report of the kit's antenna deck: the worst cumulative ratio of each."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

LIMIT = 200.0
STANDING = 220.0


# The instance under a point, through hardened blocks down to their cells
class Layouts:
    def __init__(self, paths):
        import odb

        self.odb = odb
        self.blocks = {}
        for path in paths:
            db = odb.dbDatabase.create()
            if odb.read_db(db, path) is None:
                sys.exit(f"antenna report: cannot read {path}")
            block = db.getChip().getBlock()
            self.blocks[block.getName()] = block

    def name(self, block_name, x, y):
        block = self.blocks.get(block_name)
        if block is None:
            return "?"
        unit = block.getDbUnitsPerMicron()
        point = self.odb.Point(round(x * unit), round(y * unit))

        def inside(box):
            return box.xMin() <= point.x() <= box.xMax() and box.yMin() <= point.y() <= box.yMax()

        cells = [inst for inst in block.getInsts()
                 if inside(inst.getBBox()) and not inst.getMaster().getName().startswith("sg13g2_fill")]
        if not cells:
            return "?"
        inst = min(cells, key=lambda one: (one.getBBox().xMax() - one.getBBox().xMin())
                   * (one.getBBox().yMax() - one.getBBox().yMin()))
        master = inst.getMaster()
        if master.isBlock() and master.getName() in self.blocks:
            transform = inst.getTransform()
            transform.invert()
            transform.apply(point)
            inner_unit = self.blocks[master.getName()].getDbUnitsPerMicron()
            return f"{inst.getName()}/" + self.name(master.getName(), point.x() / inner_unit, point.y() / inner_unit)
        return f"{inst.getName()} ({master.getName()})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="the KLayout report database")
    parser.add_argument("--top", help="the layout's top cell, to name each gate")
    parser.add_argument("--db", nargs="*", default=[], help="databases of the top and its hardened blocks")
    args = parser.parse_args()
    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"antenna report: cannot read {args.report}: {error}")
    if root.tag != "report-database" or root.find("items") is None:
        sys.exit(f"antenna report: {args.report} is not a report database with items")
    layouts = Layouts(args.db) if args.db else None

    # One gate is listed once for each layer up to TopMetal2, so gates are keyed by place
    gates = {}
    for item in root.find("items"):
        texts = [value.text or "" for value in item.iter("value")]
        place = next((text for text in texts if text.startswith("polygon")), None)
        ratios = [float(match.group(1)) for text in texts
                  for match in [re.search(r"\[#(?:sum_\w+|\w+_ratio)\] float: ([0-9.e+-]+)", text)] if match]
        if place is None or not ratios:
            sys.exit(f"antenna report: an item of {item.findtext('category')} has no place or ratio")
        key = (item.findtext("cell") or args.top or "", place)
        gates[key] = max(gates.get(key, 0.0), max(ratios))

    over = sorted(gates.items(), key=lambda entry: -entry[1])
    standing = [entry for entry in over if entry[1] <= STANDING]
    print(f"antenna report: {len(over)} gates over the ratio of {LIMIT:g}, "
          f"{len(standing)} of them within {STANDING:g}, {len(over) - len(standing)} beyond")
    for (cell, place), ratio in over[:12]:
        corner = re.search(r"\(([-0-9.]+),([-0-9.]+);", place)
        x, y = float(corner.group(1)), float(corner.group(2))
        name = f", {layouts.name(cell, x, y)}" if layouts else ""
        print(f"  ratio {ratio:6.1f} in {cell} at {x:g}, {y:g} um{name}")


if __name__ == "__main__":
    main()
