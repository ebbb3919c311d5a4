"""Pin assignment of both levels from the routed databases, and where the partition's pins land at the top."""

import argparse
import csv
import os
import sys
from pathlib import Path

import odb

PARTITIONS = ("u_part0", "u_part1", "u_part2", "u_part3")
TECH_LEF = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef")


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"handoff pins: no block in {path}")
    return database, chip.getBlock()


def um(value, block):
    return value / block.getDbUnitsPerMicron()


def outline(block):
    die = block.getDieArea()
    return die.xMin(), die.yMin(), die.xMax(), die.yMax()


def edge_of(box, frame):
    """The side of the frame that a pin shape touches, or interior."""
    sides = []
    if box.yMin() == frame.yMin():
        sides.append("south")
    if box.yMax() == frame.yMax():
        sides.append("north")
    if box.xMin() == frame.xMin():
        sides.append("west")
    if box.xMax() == frame.xMax():
        sides.append("east")
    return "+".join(sides) if sides else "interior"


def shapes(bterm):
    return [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]


def pin_rows(block):
    die = block.getDieArea()
    rows = []
    for bterm in sorted(block.getBTerms(), key=lambda term: term.getName()):
        boxes = shapes(bterm)
        if not boxes:
            raise SystemExit(f"handoff pins: {block.getName()} pin {bterm.getName()} has no shape")
        for index, box in enumerate(boxes):
            rows.append({
                "pin": bterm.getName(),
                "shape": index,
                "direction": bterm.getIoType().lower(),
                "use": bterm.getSigType().lower(),
                "layer": box.getTechLayer().getName(),
                "edge": edge_of(box, die),
                "box": box,
            })
    return rows


def box_columns(box, block):
    return {
        "x_um": f"{um((box.xMin() + box.xMax()) / 2, block):.3f}",
        "y_um": f"{um((box.yMin() + box.yMax()) / 2, block):.3f}",
        "x_low_um": f"{um(box.xMin(), block):.3f}",
        "y_low_um": f"{um(box.yMin(), block):.3f}",
        "x_high_um": f"{um(box.xMax(), block):.3f}",
        "y_high_um": f"{um(box.yMax(), block):.3f}",
    }


def write_table(rows, block, path):
    columns = ["pin", "shape", "direction", "use", "layer", "edge",
               "x_um", "y_um", "x_low_um", "y_low_um", "x_high_um", "y_high_um"]
    with open(path, "w", newline="") as file:
        writer = csv.DictWriter(file, columns)
        writer.writeheader()
        for row in rows:
            writer.writerow({**{key: row[key] for key in columns[:6]}, **box_columns(row["box"], block)})


def write_pins_def(block, path):
    """The header, outline and PINS section of the database's own DEF."""
    full = path.with_suffix(".full.def")
    if odb.write_def(block, str(full)) != 1:
        raise SystemExit(f"handoff pins: write_def failed for {block.getName()}")
    kept = []
    in_pins = False
    for line in open(full):
        if line.startswith("PINS "):
            in_pins = True
        if in_pins or line.split(" ", 1)[0] in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA"):
            kept.append(line)
        if line.startswith("END PINS"):
            in_pins = False
    full.unlink()
    if not any(line.startswith("END PINS") for line in kept):
        raise SystemExit(f"handoff pins: the DEF of {block.getName()} has no PINS section")
    kept.append("END DESIGN\n")
    path.write_text("".join(kept))


def compare_def(block, path):
    """Reads the pins-only DEF into a fresh block on the same technology and compares every pin."""
    fresh = odb.dbDatabase.create()
    odb.read_lef(fresh, TECH_LEF)
    chip = odb.read_def(fresh.getTech(), str(path))
    if chip is None or chip.getBlock() is None:
        return [f"{path.name} does not read back"]
    copy = chip.getBlock()
    misses = []
    if outline(copy) != outline(block):
        misses.append(f"{path.name}: the outline differs")

    def described(target):
        return {term.getName(): (term.getIoType(), term.getSigType(),
                                 sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                                        for box in shapes(term)))
                for term in target.getBTerms()}

    written, read = described(block), described(copy)
    for name in sorted(set(written) | set(read)):
        if written.get(name) != read.get(name):
            misses.append(f"{path.name}: pin {name} reads back differently")
    return misses


def oriented(box, orient, width, height):
    """A box of the partition's own frame in an instance frame of the given orientation, before the offset."""
    x_low, y_low, x_high, y_high = box
    if orient in ("MY", "R180"):
        x_low, x_high = width - x_high, width - x_low
    if orient in ("MX", "R180"):
        y_low, y_high = height - y_high, height - y_low
    if orient not in ("R0", "MY", "MX", "R180"):
        raise SystemExit(f"handoff pins: no rule for a partition in {orient}")
    return x_low, y_low, x_high, y_high


def placements(part_block, top_block, path):
    """Every partition pin in the top's frame for each instance, checked against the top's instance pins."""
    die = part_block.getDieArea()
    width, height = die.dx(), die.dy()
    instances = []
    for name in PARTITIONS:
        instance = top_block.findInst(name)
        if instance is None or instance.getMaster().getName() != part_block.getName():
            raise SystemExit(f"handoff pins: the top has no {name} of {part_block.getName()}")
        master = instance.getMaster()
        if (master.getWidth(), master.getHeight()) != (width, height):
            raise SystemExit(f"handoff pins: {name}'s abstract is {master.getWidth()} x {master.getHeight()}, "
                             f"the partition {width} x {height}")
        instances.append(instance)

    misses = []
    columns = ["pin", "shape", "direction", "use", "layer", "partition_edge", "partition_x_um", "partition_y_um"]
    for instance in instances:
        name = instance.getName()
        columns += [f"{name}_orient", f"{name}_edge", f"{name}_x_um", f"{name}_y_um"]
    rows = []
    for row in pin_rows(part_block):
        box = row["box"]
        entry = {"pin": row["pin"], "shape": row["shape"], "direction": row["direction"], "use": row["use"],
                 "layer": row["layer"], "partition_edge": row["edge"],
                 "partition_x_um": f"{um((box.xMin() + box.xMax()) / 2, part_block):.3f}",
                 "partition_y_um": f"{um((box.yMin() + box.yMax()) / 2, part_block):.3f}"}
        for instance in instances:
            name = instance.getName()
            orient = instance.getOrient()
            place = instance.getBBox()
            x_low, y_low, x_high, y_high = oriented(
                (box.xMin() - die.xMin(), box.yMin() - die.yMin(),
                 box.xMax() - die.xMin(), box.yMax() - die.yMin()), orient, width, height)
            landed = odb.Rect(place.xMin() + x_low, place.yMin() + y_low, place.xMin() + x_high, place.yMin() + y_high)
            entry[f"{name}_orient"] = orient
            entry[f"{name}_edge"] = edge_of(landed, place)
            entry[f"{name}_x_um"] = f"{um((landed.xMin() + landed.xMax()) / 2, top_block):.3f}"
            entry[f"{name}_y_um"] = f"{um((landed.yMin() + landed.yMax()) / 2, top_block):.3f}"
            row.setdefault("landed", {}).setdefault(name, []).append(landed)
        rows.append((row, entry))

    # Cross-check against the top's own instance pins, as one bounding box a pin
    bounds = {}
    for row, _ in rows:
        for name, boxes in row["landed"].items():
            for landed in boxes:
                box = (landed.xMin(), landed.yMin(), landed.xMax(), landed.yMax())
                seen = bounds.get((name, row["pin"]), box)
                bounds[(name, row["pin"])] = (min(seen[0], box[0]), min(seen[1], box[1]),
                                              max(seen[2], box[2]), max(seen[3], box[3]))
    for (name, pin), bound in sorted(bounds.items()):
        iterm = top_block.findInst(name).findITerm(pin)
        if iterm is None:
            misses.append(f"{name} has no pin {pin} at the top")
            continue
        seen = iterm.getBBox()
        if (seen.xMin(), seen.yMin(), seen.xMax(), seen.yMax()) != bound:
            misses.append(f"{name}/{pin}: computed ({um(bound[0], top_block):.3f} {um(bound[1], top_block):.3f}), "
                          f"the top has ({um(seen.xMin(), top_block):.3f} {um(seen.yMin(), top_block):.3f})")

    with open(path, "w", newline="") as file:
        writer = csv.DictWriter(file, columns)
        writer.writeheader()
        for _, entry in rows:
            writer.writerow(entry)
    return misses, len(bounds)


def abstract_matches(part_block, top_block):
    """The partition's pins in the abstract that the top was built with equal those of its routed database."""
    master = top_block.findInst(PARTITIONS[0]).getMaster()
    misses = []
    for bterm in part_block.getBTerms():
        mterm = master.findMTerm(bterm.getName())
        if mterm is None:
            misses.append(f"the abstract has no pin {bterm.getName()}")
            continue
        routed = sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                        for box in shapes(bterm))
        abstract = sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                          for mpin in mterm.getMPins() for box in mpin.getGeometry())
        if routed != abstract:
            misses.append(f"pin {bterm.getName()} differs between the abstract and the routed partition")
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-db", type=Path, required=True)
    parser.add_argument("--part-db", type=Path, required=True)
    parser.add_argument("--top-out", type=Path, required=True, help="folder for the top's pin files")
    parser.add_argument("--part-out", type=Path, required=True, help="folder for the partition's pin files")
    arguments = parser.parse_args()

    top_database, top_block = read_block(arguments.top_db)
    part_database, part_block = read_block(arguments.part_db)
    misses = []

    for block, folder in ((part_block, arguments.part_out), (top_block, arguments.top_out)):
        folder.mkdir(parents=True, exist_ok=True)
        level = block.getName()
        rows = pin_rows(block)
        write_table(rows, block, folder / f"{level}_pins.csv")
        write_pins_def(block, folder / f"{level}_pins.def")
        misses += compare_def(block, folder / f"{level}_pins.def")
        signals = {row["pin"] for row in rows if row["use"] == "signal"}
        supplies = {row["pin"] for row in rows if row["use"] != "signal"}
        edges = sorted({row["edge"] for row in rows if row["use"] == "signal"})
        print(f"handoff pins {level}: {len(signals)} signal pins on {', '.join(edges)}, "
              f"{len(supplies)} supply pins in {sum(row['use'] != 'signal' for row in rows)} shapes")

    misses += abstract_matches(part_block, top_block)
    placed_misses, checked = placements(part_block, top_block, arguments.top_out / f"{part_block.getName()}_placements.csv")
    misses += placed_misses

    for miss in misses[:20]:
        print(f"  {miss}")
    if misses:
        print(f"handoff pins FAIL: {len(misses)} mismatches")
        return 1
    print(f"handoff pins PASS: pins-only DEF of both levels read back equal, {checked} partition pins in "
          f"{len(PARTITIONS)} placements equal the top's instance pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
