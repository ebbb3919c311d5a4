#!/usr/bin/env python3
"""Layout fingerprint of OpenROAD databases, run under openroad -python -exit -threads 1."""

import hashlib
import os
import sys

import odb

DIGITS = 16
MAGIC = b"EHTABDAN"
OPCODE_MASK = 0x1F
OPCODE_RECT = 14


def digest_lines(sha, lines):
    for line in lines:
        sha.update(line.encode())
        sha.update(b"\n")


def box_text(box):
    return f"{box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}"


# Each part is hashed from one line of text per object, sorted, so that two
# databases with the same layout match even where their files differ in the
# order of objects or in the text that the tools embed.

# Die, instances and block pins
def instance_part(block):
    sha = hashlib.sha256()
    digest_lines(sha, [f"die {box_text(block.getDieArea())}"])

    lines = []
    for inst in block.getInsts():
        x, y = inst.getLocation()
        lines.append(f"inst {inst.getName()} {inst.getMaster().getName()} {x} {y} "
                     f"{inst.getOrient()} {inst.getPlacementStatus()}")
    lines.sort()
    digest_lines(sha, lines)

    lines = []
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            shapes = sorted(f"{box.getTechLayer().getName()} {box_text(box)}" for box in bpin.getBoxes())
            lines.append(f"pin {bterm.getName()} {bpin.getPlacementStatus()} " + " ".join(shapes))
    lines.sort()
    digest_lines(sha, lines)
    return sha.hexdigest()


# Nets with their pins
def connection_part(block):
    lines = []
    for net in block.getNets():
        pins = sorted(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms())
        ports = sorted(bterm.getName() for bterm in net.getBTerms())
        lines.append(f"net {net.getName()} {net.getSigType()} : {' '.join(pins)} : {' '.join(ports)}")
    lines.sort()
    sha = hashlib.sha256()
    digest_lines(sha, lines)
    return sha.hexdigest()


# Each path of a routed wire is one line with its layer, points and vias. A
# junction is written as its point and not as its index in the encoding, so
# the same wire encoded in another order reads the same.
def wire_paths(wire):
    # The decoder's getRect has no Python binding, so a patch's offsets are
    # read from the encoding, in the order in which the decoder meets them
    rects = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & OPCODE_MASK == OPCODE_RECT:
            rects.append(" ".join(str(wire.getData(index + offset)) for offset in range(4)))
    rects.reverse()

    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    paths = []
    path = None
    while True:
        step = decoder.next()
        if step == odb.dbWireDecoder.END_DECODE:
            break

        if step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                    odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            if path:
                paths.append(" ".join(path))
            kind = {odb.dbWireDecoder.PATH: "path", odb.dbWireDecoder.JUNCTION: "junction",
                    odb.dbWireDecoder.SHORT: "short", odb.dbWireDecoder.VWIRE: "vwire"}[step]
            path = [kind, decoder.getLayer().getName(), str(decoder.getWireType())]
            if step == odb.dbWireDecoder.JUNCTION:
                x, y = decoder.getPoint()[:2]
                path.append(f"at {x} {y}")
            continue

        if path is None:
            raise ValueError(f"wire of net {wire.getNet().getName()} has a shape before its first path")
        if step == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()[:2]
            path.append(f"({x} {y})")
        elif step == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()[:3]
            path.append(f"({x} {y} {extension})")
        elif step == odb.dbWireDecoder.VIA:
            path.append(f"via {decoder.getVia().getName()}")
        elif step == odb.dbWireDecoder.TECH_VIA:
            path.append(f"via {decoder.getTechVia().getName()}")
        elif step == odb.dbWireDecoder.RECT:
            path.append(f"rect {rects.pop()}")
        elif step == odb.dbWireDecoder.RULE:
            path.append(f"rule {decoder.getRule().getNonDefaultRule().getName()}")
        elif step in (odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM):
            continue
        else:
            raise ValueError(f"wire of net {wire.getNet().getName()}: unknown decoder step {step}")
    if path:
        paths.append(" ".join(path))
    if rects:
        raise ValueError(f"wire of net {wire.getNet().getName()}: {len(rects)} patches that the decoder did not meet")
    return sorted(paths)


def special_wire_lines(net):
    lines = []
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                via = sbox.getBlockVia() or sbox.getTechVia()
                x, y = sbox.getViaXY()
                lines.append(f"svia {swire.getWireType()} {via.getName()} {x} {y}")
            else:
                lines.append(f"swire {swire.getWireType()} {sbox.getTechLayer().getName()} "
                             f"{box_text(sbox)} {sbox.getWireShapeType()}")
    return sorted(lines)


def guide_lines(net):
    lines = []
    for guide in net.getGuides():
        via_layer = guide.getViaLayer()
        lines.append(f"guide {guide.getLayer().getName()} {box_text(guide.getBox())} "
                     f"{via_layer.getName() if via_layer else '-'} {int(guide.isConnectedToTerm())}")
    return sorted(lines)


# Routed wires, special wires and global-route guides
def wire_part(block):
    sha = hashlib.sha256()
    for net in sorted(block.getNets(), key=lambda one: one.getName()):
        lines = []
        wire = net.getWire()
        if wire is not None:
            lines += wire_paths(wire)
        lines += special_wire_lines(net)
        lines += guide_lines(net)
        if lines:
            digest_lines(sha, [f"net {net.getName()}"] + lines)
    return sha.hexdigest()


def fingerprint(path):
    if not os.path.isfile(path):
        raise OSError(f"no such file: {path}")
    if not os.access(path, os.R_OK):
        raise OSError(f"cannot read {path}")
    with open(path, "rb") as file:
        if file.read(len(MAGIC)) != MAGIC:
            raise OSError(f"{path} is not an OpenROAD database")

    database = odb.dbDatabase.create()
    try:
        if odb.read_db(database, path) is None or database.getChip() is None:
            raise OSError(f"{path} holds no design")
        block = database.getChip().getBlock()
        parts = {"instances": instance_part(block), "connections": connection_part(block), "wires": wire_part(block)}
    finally:
        odb.dbDatabase.destroy(database)

    whole = hashlib.sha256("".join(parts[name] for name in ("instances", "connections", "wires")).encode())
    fields = [f"whole={whole.hexdigest()[:DIGITS]}"] + [f"{name}={value[:DIGITS]}" for name, value in parts.items()]
    return "fingerprint " + " ".join(fields)


def main():
    paths = sys.argv[1:]
    if not paths:
        print("layout_fingerprint: give one or more .odb files", file=sys.stderr)
        sys.exit(2)

    failed = 0
    for path in paths:
        try:
            print(f"{fingerprint(path)} {path}", flush=True)
        except Exception as error:
            print(f"layout_fingerprint: FAIL {path}: {error}", file=sys.stderr, flush=True)
            failed += 1
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
