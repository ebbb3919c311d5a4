#!/usr/bin/env python3
"""Reader of a metal-only ECO's list of used spare cells, shared by the project's checks."""

import argparse
import re
import sys
from typing import NamedTuple

SPARE_NAME = re.compile(r"spare_[a-z]+_\d+$")
CELL_NAME = re.compile(r"sg13g2_\w+$")
TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S", re.S)
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "parameter"}


class UsedSpareError(Exception):
    pass


class UsedSpare(NamedTuple):
    instance: str
    cell: str
    use: str
    line: int


class Instance(NamedTuple):
    cell: str
    pins: dict


def read_list(path):
    """Entries of a list of 'instance cell use' lines, '#' starting a comment."""
    try:
        text = open(path).read()
    except OSError as error:
        raise UsedSpareError(f"cannot read the used-spare list {path}: {error.strerror}")
    spares = []
    seen = {}
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        where = f"{path} line {number}"
        if len(words) < 3:
            raise UsedSpareError(f"{where}: cannot read '{line.strip()}', expected 'instance cell use'")
        instance, cell = words[0], words[1]
        if not SPARE_NAME.match(instance):
            raise UsedSpareError(f"{where}: {instance} is not the name of a spare cell")
        if not CELL_NAME.match(cell):
            raise UsedSpareError(f"{where}: {cell} is not a cell of the kit")
        if instance in seen:
            raise UsedSpareError(f"{where}: {instance} is listed again (first on line {seen[instance]})")
        seen[instance] = number
        spares.append(UsedSpare(instance, cell, " ".join(words[2:]), number))
    if not spares:
        raise UsedSpareError(f"{path} lists no spare")
    return spares


def mismatches(spares, cells):
    """Listed spares that the design lacks or holds as another cell; cells maps instance to cell."""
    misses = []
    for spare in spares:
        found = cells.get(spare.instance)
        if found is None:
            misses.append(f"{spare.instance} (line {spare.line}) is not in the design")
        elif found != spare.cell:
            misses.append(f"{spare.instance} (line {spare.line}) is a {found} in the design, listed as {spare.cell}")
    return misses


def netlist_instances(path, module):
    """Cell and pin connections of each instance in one module of a structural netlist.
    Net names keep their escape, so that they can be written back."""
    try:
        text = open(path).read()
    except OSError as error:
        raise UsedSpareError(f"cannot read the netlist {path}: {error.strerror}")
    instances = {}
    found = False
    inside = False
    statement = []
    tokens = (token for token in TOKEN.findall(text) if not token.startswith(("//", "/*")))
    for token in tokens:
        if token == "module" and not inside:
            name = next(tokens, "").lstrip("\\")
            inside = name == module
            found = found or inside
            statement = []
        elif token == "endmodule":
            inside = False
            statement = []
        elif token == ";":
            if inside:
                instance = instance_of(statement)
                if instance:
                    instances[instance[0]] = instance[1]
            statement = []
        else:
            statement.append(token)
    if not found:
        raise UsedSpareError(f"{path} has no module {module}")
    return instances


def instance_of(statement):
    """(name, Instance) of an instance statement with named connections, or None."""
    if len(statement) < 3 or statement[0] in KEYWORDS or not re.match(r"[A-Za-z_\\]", statement[0]):
        return None
    position = 1
    if statement[position] == "#":
        depth = 0
        for position in range(2, len(statement)):
            depth += {"(": 1, ")": -1}.get(statement[position], 0)
            if depth == 0:
                break
        position += 1
    if position + 1 >= len(statement) or statement[position + 1] != "(":
        return None
    name = statement[position].lstrip("\\")
    pins = {}
    index = position + 2
    while index < len(statement):
        if statement[index] == "." and index + 2 < len(statement) and statement[index + 2] == "(":
            pin = statement[index + 1]
            depth, net, index = 1, [], index + 3
            while index < len(statement) and depth:
                depth += {"(": 1, ")": -1}.get(statement[index], 0)
                if depth:
                    net.append(statement[index])
                index += 1
            pins[pin] = "".join(net)
        else:
            index += 1
    return name, Instance(statement[0].lstrip("\\"), pins)


def main():
    parser = argparse.ArgumentParser(description="prints 'instance cell' for each listed spare; exits 1 on a fault")
    parser.add_argument("list")
    parser.add_argument("--netlist", help="structural netlist that must hold every listed spare as its cell")
    parser.add_argument("--module", default="atria_ics")
    arguments = parser.parse_args()
    try:
        spares = read_list(arguments.list)
        if arguments.netlist:
            instances = netlist_instances(arguments.netlist, arguments.module)
            misses = mismatches(spares, {name: instance.cell for name, instance in instances.items()})
            if misses:
                raise UsedSpareError(f"{arguments.netlist}: " + "; ".join(misses))
    except UsedSpareError as error:
        print(f"used spares: {error}", file=sys.stderr)
        return 1
    for spare in spares:
        print(spare.instance, spare.cell)
    return 0


if __name__ == "__main__":
    sys.exit(main())
