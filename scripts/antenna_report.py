#!/usr/bin/env python3
"""Gates over the antenna limit in a KLayout report of the kit's antenna deck: the worst cumulative ratio of each."""

import re
import sys
import xml.etree.ElementTree as ElementTree

LIMIT = 200.0
STANDING = 220.0


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: antenna_report.py REPORT.lyrdb")
    try:
        root = ElementTree.parse(sys.argv[1]).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"antenna report: cannot read {sys.argv[1]}: {error}")
    if root.tag != "report-database" or root.find("items") is None:
        sys.exit(f"antenna report: {sys.argv[1]} is not a report database with items")

    # One gate is listed once for each layer up to TopMetal2, so gates are keyed by place
    gates = {}
    for item in root.find("items"):
        texts = [value.text or "" for value in item.iter("value")]
        place = next((text for text in texts if text.startswith("polygon")), None)
        ratios = [float(match.group(1)) for text in texts
                  for match in [re.search(r"\[#(?:sum_\w+|\w+_ratio)\] float: ([0-9.e+-]+)", text)] if match]
        if place is None or not ratios:
            sys.exit(f"antenna report: an item of {item.findtext('category')} has no place or ratio")
        gates[place] = max(gates.get(place, 0.0), max(ratios))

    over = sorted(gates.items(), key=lambda entry: -entry[1])
    standing = [entry for entry in over if entry[1] <= STANDING]
    print(f"antenna report: {len(over)} gates over the ratio of {LIMIT:g}, "
          f"{len(standing)} of them within {STANDING:g}, {len(over) - len(standing)} beyond")
    for place, ratio in over[:12]:
        corner = re.search(r"\(([-0-9.]+),([-0-9.]+);", place)
        print(f"  ratio {ratio:6.1f} at {corner.group(1)}, {corner.group(2)} um")


if __name__ == "__main__":
    main()
