"""Holds a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from used_spares import mismatches, read_list  # noqa: E402

# Targets of the specification (Atria-ICS specification and plan, Floorplan)
UTILIZATION_TARGET = 54.0
UTILIZATION_TOLERANCE = 1.0
CHANNEL_LIMIT_UM = 100.0
SITE_WIDTH_UM = 0.48
SIGNAL_LAYERS = ("Metal1", "Metal5")
SUPPLY_PIN_LAYER = {"solve_part": "TopMetal1", "atria_ics": "TopMetal2"}
PARTITION_PLACES = {"u_part0": ("north", "west", "R0"), "u_part1": ("north", "east", "MY"),
                    "u_part2": ("south", "west", "MX"), "u_part3": ("south", "east", "R180")}
SOUTH_PORTS = ("clk", "rst_n", "ring_", "scan_")

PLATFORM = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef")
SRAM_LEFS = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef")
SRAMS = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist",
         "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist")
PINS_AT_BOTTOM = {"R0", "MY"}


class Report:
    def __init__(self):
        self.misses = 0

    def figure(self, text):
        print(f"  {text}")

    def result(self, name, misses, passed):
        if misses:
            self.misses += len(misses)
            for miss in misses[:20]:
                print(f"FAIL {name}: {miss}")
            if len(misses) > 20:
                print(f"FAIL {name}: and {len(misses) - 20} more")
        else:
            print(f"PASS {name}: {passed}")


def read_settings(path):
    """The 'set NAME VALUE' lines of a flow settings file, lists split into words."""
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
        if match:
            value = match.group(2).strip("{}").split()
            settings[match.group(1)] = value[0] if len(value) == 1 else value
        elif line.strip() and not line.lstrip().startswith("#"):
            raise ValueError(f"{path}: cannot read the line '{line.strip()}'")
    return settings


def need(settings, name):
    if name not in settings:
        raise ValueError(f"the settings have no {name}")
    return settings[name]


def load(arguments):
    tech = Tech()
    if arguments.db:
        design = Design(tech)
        design.readDb(arguments.db)
    else:
        tech.readLef(f"{PLATFORM}/sg13g2_tech.lef")
        tech.readLef(f"{PLATFORM}/sg13g2_stdcell.lef")
        for name in SRAMS:
            tech.readLef(f"{SRAM_LEFS}/{name}.lef")
        for lef in arguments.lef:
            tech.readLef(lef)
        design = Design(tech)
        design.readDef(arguments.def_file)
    if design.getBlock() is None:
        raise ValueError("no design was read")
    return tech, design


class Level:
    def __init__(self, block, settings):
        self.block = block
        self.settings = settings
        self.dbu = block.getDbUnitsPerMicron()
        self.die = block.getDieArea()
        self.core = block.getCoreArea()
        self.insts = list(block.getInsts())
        self.macros = [inst for inst in self.insts if inst.getMaster().isBlock()]
        self.srams = [inst for inst in self.macros if inst.getMaster().getName().startswith("RM_IHPSG13_")]
        self.cells = [inst for inst in self.insts if not inst.getMaster().isBlock()]
        self.spares = [inst for inst in self.cells if inst.getName().startswith("spare_")]

    def um(self, value):
        return value / self.dbu


def is_filler(master):
    return re.match(r"sg13g2_(fill|decap)_", master.getName()) is not None or master.getType() == "CORE_SPACER"


def area(box):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def centre(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


# Utilization

def check_outline(level, report):
    """A fixed outline (specification, "Outline at RTL freeze") is the die that the settings give."""
    if need(level.settings, "outline_fixed") != "1":
        report.result("outline", ["the settings do not fix the outline"], "")
        return
    width, height = (float(value) for value in need(level.settings, "die_size"))
    die = (level.um(level.die.dx()), level.um(level.die.dy()))
    miss = abs(die[0] - width) > 0.005 or abs(die[1] - height) > 0.005
    report.result("outline", [f"die {die[0]:.2f} x {die[1]:.2f} um, fixed at {width:.2f} x {height:.2f} um"] if miss else [],
                  f"die {die[0]:.2f} x {die[1]:.2f} um ({die[0] * die[1]:,.0f} um2), the outline fixed at RTL freeze")


def check_utilization(level, report, name, placed):
    cells = sum(area(inst.getBBox()) for inst in level.cells if inst.isPlaced() and not is_filler(inst.getMaster()))
    spares = sum(area(inst.getBBox()) for inst in level.spares if inst.isPlaced())
    macros = sum(area(inst.getBBox()) for inst in level.macros)
    core = area(level.core)
    if core == 0:
        raise ValueError("the core area is empty")
    value = 100.0 * (cells + macros) / core
    report.figure(f"core {level.um(level.core.dx()):.2f} x {level.um(level.core.dy()):.2f} um, "
                  f"cells {cells / level.dbu ** 2:.0f} um2 ({spares / level.dbu ** 2:.0f} of them spares), "
                  f"macros {macros / level.dbu ** 2:.0f} um2")
    fixed = need(level.settings, "outline_fixed") == "1"
    if name != "solve_part":
        report.figure(f"utilization {value:.1f}% (no target at this level)")
        return
    aimed = 100.0 * float(need(level.settings, "utilization"))
    if abs(aimed - UTILIZATION_TARGET) > 0.05:
        report.result("utilization", [f"the settings size the outline for {aimed:g}%"], "")
    if not fixed:
        report.figure(f"utilization {value:.1f}% (target {UTILIZATION_TARGET:g}%, reported only until the outline is fixed)")
        return
    if placed:
        # The tree and the repairs still add cells (219,194 to 259,394 um2 on
        # the partition's last run before the outline was fixed)
        report.figure(f"utilization {value:.1f}% before the tree (target {UTILIZATION_TARGET:g}%, judged on the routed partition)")
        return
    miss = abs(value - UTILIZATION_TARGET) > UTILIZATION_TOLERANCE
    report.result("utilization", [f"{value:.1f}%, target {UTILIZATION_TARGET:g} +- {UTILIZATION_TOLERANCE:g}"] if miss else [],
                  f"{value:.1f}%")


# Keep-outs

def check_halos(level, report):
    halo = round(float(need(level.settings, "halo")) * level.dbu)
    if halo <= 0:
        report.result("halo", ["the settings give no halo"], "")
        return
    misses = []
    for macro in level.macros:
        box = macro.getBBox()
        keep = odb.Rect(box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
        inside = [inst.getName() for inst in level.cells if inst.isPlaced() and overlaps(inst.getBBox(), keep)]
        if inside:
            misses.append(f"{len(inside)} cells within {level.um(halo):g} um of {macro.getName()}, e.g. {inside[0]}")
    report.result("halo", misses, f"no cell within {level.um(halo):g} um of {len(level.macros)} macros")


# Pins

def pin_edge(level, box):
    edges = []
    if box.yMin() <= level.die.yMin():
        edges.append("south")
    if box.yMax() >= level.die.yMax():
        edges.append("north")
    if box.xMin() <= level.die.xMin():
        edges.append("west")
    if box.xMax() >= level.die.xMax():
        edges.append("east")
    return edges


def signal_bterms(block):
    return [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


def bterm_boxes(bterm):
    return [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]


def check_partition_pins(level, report):
    """The band-facing edge of u_part0 in R0 is its south edge, and the half nearer the die's centre line its east half."""
    edge, half = need(level.settings, "pin_edge"), need(level.settings, "pin_half")
    misses = []
    if (edge, half) != ("south", "east"):
        misses.append(f"the settings put the pins on the {half} half of the {edge} edge, not the east half of the south edge")
    middle = (level.die.xMin() + level.die.xMax()) / 2
    count = 0
    for bterm in signal_bterms(level.block):
        boxes = bterm_boxes(bterm)
        if not boxes:
            misses.append(f"{bterm.getName()} has no pin shape")
        for box in boxes:
            count += 1
            x, _ = centre(box)
            if pin_edge(level, box) != ["south"]:
                misses.append(f"{bterm.getName()} is not on the south edge")
            if x < middle:
                misses.append(f"{bterm.getName()} at x {level.um(x):.2f} um is in the west half")
    report.result("pins", misses, f"{count} signal pins on the south edge, east half")


def band_of(level):
    """The band lies between the south and the north partitions."""
    parts = [inst for inst in level.macros if inst.getMaster().getName() == "solve_part"]
    middle = (level.die.yMin() + level.die.yMax()) / 2
    south = [part.getBBox().yMax() for part in parts if centre(part.getBBox())[1] < middle]
    north = [part.getBBox().yMin() for part in parts if centre(part.getBBox())[1] >= middle]
    if not south or not north:
        raise ValueError("no partitions on both sides of the band")
    return max(south), min(north)


def check_top_pins(level, report):
    band = band_of(level)
    report.figure(f"band from {level.um(band[0]):.2f} to {level.um(band[1]):.2f} um")
    misses = []
    count = 0
    for bterm in signal_bterms(level.block):
        name = bterm.getName()
        for box in bterm_boxes(bterm):
            count += 1
            _, y = centre(box)
            edges = pin_edge(level, box)
            if name.startswith("me_"):
                wanted, spanned = "west", band[0] <= y <= band[1]
            elif name.startswith("ob_"):
                wanted, spanned = "east", band[0] <= y <= band[1]
            elif name.startswith(SOUTH_PORTS):
                wanted, spanned = "south", True
            else:
                misses.append(f"{name} belongs to no pin group")
                continue
            if edges != [wanted]:
                misses.append(f"{name} is not on the {wanted} edge")
            elif not spanned:
                misses.append(f"{name} at y {level.um(y):.2f} um is outside the band")
    report.result("pins", misses, f"{count} signal pins, me_ west and ob_ east within the band, the rest south")


# Macros

def check_banks(level, report):
    banks = [inst for inst in level.srams if inst.getMaster().getName().startswith("RM_IHPSG13_1P_512x64")]
    misses = []
    if len(banks) != 4:
        misses.append(f"{len(banks)} coefficient banks, not 4")
    middle = (level.core.yMin() + level.core.yMax()) / 2
    far = sorted((bank for bank in banks if centre(bank.getBBox())[1] > middle), key=lambda inst: inst.getBBox().xMin())
    near = sorted((bank for bank in banks if centre(bank.getBBox())[1] <= middle), key=lambda inst: inst.getBBox().xMin())
    for bank in far:
        if bank.getOrient() != "R0":
            misses.append(f"far-row bank {bank.getName()} is {bank.getOrient()}, not R0")
        if bank.getBBox().yMax() != level.core.yMax():
            misses.append(f"far-row bank {bank.getName()} is not flush with the north edge")
    for bank in near:
        if bank.getOrient() != "MX":
            misses.append(f"near-row bank {bank.getName()} is {bank.getOrient()}, not MX")
    if far and near and max(bank.getBBox().yMax() for bank in near) >= min(bank.getBBox().yMin() for bank in far):
        misses.append("no lane band between the rows")
    channels = []
    for row, banks_in_row in (("near", near), ("far", far)):
        if len(banks_in_row) != 2:
            misses.append(f"{len(banks_in_row)} banks in the {row} row, not 2")
            continue
        width = level.um(banks_in_row[1].getBBox().xMin() - banks_in_row[0].getBBox().xMax())
        channels.append(f"{row} {width:.2f} um")
        # The column channel is the settings' width, rounded up to the site grid
        aimed = float(need(level.settings, "channel"))
        if not aimed <= width < aimed + SITE_WIDTH_UM:
            misses.append(f"the {row}-row channel is {width:.2f} um (the settings give {aimed:g})")
    report.figure("channels: " + ", ".join(channels))
    report.result("orientation", misses, f"far row R0 at the north edge, near row MX, channels {', '.join(channels)}")


def check_top_macros(level, report):
    band = band_of(level)
    middle = sum(band) / 2
    misses = []
    for sram in level.srams:
        box = sram.getBBox()
        _, y = centre(box)
        facing_down = sram.getOrient() in PINS_AT_BOTTOM
        if not (band[0] <= box.yMin() and box.yMax() <= band[1]):
            misses.append(f"{sram.getName()} lies outside the band")
        elif facing_down != (y > middle):
            misses.append(f"{sram.getName()} ({sram.getOrient()}) turns its pin edge away from the band")
    parts = {inst.getName(): inst for inst in level.macros if inst.getMaster().getName() == "solve_part"}
    for name, (row, side, orientation) in PARTITION_PLACES.items():
        part = parts.get(name)
        if part is None:
            misses.append(f"no partition {name}")
            continue
        x, y = centre(part.getBBox())
        if part.getOrient() != orientation:
            misses.append(f"{name} is {part.getOrient()}, not {orientation}")
        if (y > middle) != (row == "north") or (x > (level.die.xMin() + level.die.xMax()) / 2) != (side == "east"):
            misses.append(f"{name} is not in the {row}-{side} place")
    for first, second in (("u_part0", "u_part1"), ("u_part2", "u_part3")):
        if first in parts and second in parts:
            width = level.um(parts[second].getBBox().xMin() - parts[first].getBBox().xMax())
            report.figure(f"channel {first} to {second}: {width:.2f} um")
            if not 0 < width <= CHANNEL_LIMIT_UM:
                misses.append(f"the channel between {first} and {second} is {width:.2f} um")
    report.result("orientation", misses, f"{len(level.srams)} SRAMs face the band, partitions in their places")


# Scan

BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_of(iterm):
    """The port behind a clock pin, through buffers and clock gates, or None."""
    net = iterm.getNet()
    inverted = False
    while net is not None:
        for bterm in net.getBTerms():
            return bterm.getName() + ("(inverted)" if inverted else "")
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        master = inst.getMaster().getName()
        if re.match(r"sg13g2_s?lgcp_", master):
            net = inst.findITerm("CLK").getNet()
        elif BUFFER.match(master):
            net = inst.findITerm("A").getNet()
        elif re.match(r"sg13g2_inv_", master):
            net = inst.findITerm("A").getNet()
            inverted = not inverted
        else:
            return None
    return None


def reached(net):
    """Load pins and ports reached from a net through buffers."""
    loads, ports, seen, queue = [], [], set(), [net]
    while queue:
        current = queue.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        ports += [bterm.getName() for bterm in current.getBTerms()]
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if BUFFER.match(inst.getMaster().getName()) and iterm.getMTerm().getName() == "A":
                queue.append(inst.findITerm("X").getNet())
            else:
                loads.append(iterm)
    return loads, ports


def first_stage(flop, clock):
    net = flop.findITerm("D").getNet()
    if net is None:
        return False
    source = driver(net)
    while source is not None and BUFFER.match(source.getInst().getMaster().getName()):
        net = source.getInst().findITerm("A").getNet()
        source = driver(net) if net is not None else None
    if source is None:
        return False
    inst = source.getInst()
    if inst.getMaster().getName().startswith("sg13g2_tie"):
        return True
    if inst.getMaster().findMTerm("SCD") is not None:
        return clock_of(inst.findITerm("CLK")) != clock
    return False


def check_scan(level, report, name, part_settings):
    chains = need(level.settings, "scan_chains")
    table = dict(zip(chains[0::2], chains[1::2]))
    part_table = {}
    if part_settings:
        part_chains = need(part_settings, "scan_chains")
        part_table = dict(zip(part_chains[0::2], part_chains[1::2]))
    misses = []
    # A spare scan flop is a miss of the spares check, not a loose flop
    flops = [inst for inst in level.insts if inst.getMaster().findMTerm("SCD") is not None
             and not inst.getName().startswith("spare_")]
    in_chains = set()
    enable = level.block.findBTerm("scan_en")
    enabled = set()
    if enable is None or enable.getNet() is None:
        misses.append("no scan_en port with a net")
    else:
        enabled = {iterm.getInst().getName() for iterm in reached(enable.getNet())[0]
                   if iterm.getMTerm().getName() == "SCE"}
    passes = level.settings.get("scan_passes", [])
    for index, _, part_index in zip(passes[0::3], passes[1::3], passes[2::3]):
        table.setdefault(index, part_table.get(part_index))
    for index, clock in sorted(table.items(), key=lambda item: int(item[0])):
        head = level.block.findBTerm(f"scan_in[{index}]")
        tail = f"scan_out[{index}]"
        if head is None or head.getNet() is None or level.block.findBTerm(tail) is None:
            misses.append(f"chain {index} has no scan_in or scan_out port")
            continue
        net, links, clocks, last, segments = head.getNet(), 0, set(), None, []
        while True:
            loads, ports = reached(net)
            scan_loads = [iterm for iterm in loads if iterm.getMTerm().getName() == "SCD"
                          or (iterm.getInst().getMaster().isBlock() and iterm.getMTerm().getName().startswith("scan_in"))]
            if len(scan_loads) > 1:
                misses.append(f"chain {index} forks after {links} links")
                break
            if not scan_loads:
                if tail not in ports:
                    misses.append(f"chain {index} stops after {links} links without reaching {tail}")
                break
            iterm = scan_loads[0]
            inst = iterm.getInst()
            if inst.getMaster().isBlock():
                part_index = re.search(r"\[(\d+)\]", iterm.getMTerm().getName()).group(1)
                clocks.add(part_table.get(part_index, f"{inst.getName()} chain {part_index}"))
                segments.append(f"{inst.getName()}[{part_index}]")
                out = inst.findITerm(f"scan_out[{part_index}]")
                net = out.getNet() if out is not None else None
                last = None
            else:
                if inst.getName() in in_chains:
                    misses.append(f"chain {index} loops back to {inst.getName()}")
                    break
                in_chains.add(inst.getName())
                clocks.add(clock_of(inst.findITerm("CLK")))
                net = inst.findITerm("Q").getNet()
                last = inst
            links += 1
            if net is None:
                misses.append(f"chain {index} ends on an unconnected output after {links} links")
                break
        report.figure(f"chain {index}: {links} links on {', '.join(sorted(str(one) for one in clocks))}"
                      + (f", through {' '.join(segments)}" if segments else ""))
        if clocks != {clock}:
            misses.append(f"chain {index} holds {sorted(str(one) for one in clocks)}, where its settings give {clock}")
        if last is not None and first_stage(last, clock):
            misses.append(f"chain {index} ends on {last.getName()}, a synchronizer's first stage")
    loose = [inst.getName() for inst in flops if inst.getName() not in in_chains]
    if loose:
        misses.append(f"{len(loose)} scan flops are in no chain, e.g. {loose[0]}")
    unenabled = [inst.getName() for inst in flops if inst.getName() not in enabled]
    if unenabled:
        misses.append(f"{len(unenabled)} scan flops are not enabled by scan_en, e.g. {unenabled[0]}")
    ring_chains = [index for index, clock in table.items() if clock == "ring_clk"]
    if not ring_chains or any(table[index] != "ring_clk" for index in ring_chains):
        misses.append("the ring flops have no chain of their own")
    report.result("scan", misses, f"{len(table)} chains of one clock each over {len(flops)} flops")


# Spares

def unit_of(name):
    return name.split("/", 1)[0] if "/" in name else "-"


def used_connections(inst):
    """Faults of a spare that an ECO has taken: every input driven, not by a spare tie, and an output loaded."""
    misses = []
    loaded = False
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
        if iterm.isInputSignal():
            source = driver(net) if net is not None else None
            if source is None and (net is None or not net.getBTerms()):
                misses.append(f"{pin} is used but open")
            elif source is not None and source.getInst().getName().startswith("spare_") \
                    and source.getInst().getMaster().getName().startswith("sg13g2_tie"):
                misses.append(f"{pin} is used but still tied by {source.getInst().getName()}")
        elif iterm.isOutputSignal() and net is not None:
            loads = [load for load in net.getITerms() if load.isInputSignal()
                     and load.getInst().getMaster().getName() != "sg13g2_antennanp"]
            loaded = loaded or bool(loads) or bool(net.getBTerms())
    if not loaded:
        misses.append(f"{inst.getName()} is used but drives no load")
    return misses


def cell_counts(insts):
    counts = {}
    for inst in insts:
        cell = inst.getMaster().getName().replace("sg13g2_", "")
        counts[cell] = counts.get(cell, 0) + 1
    return ", ".join(f"{counts[cell]} {cell}" for cell in sorted(counts)) or "none"


def check_spares(level, report, from_db, used_list):
    table = need(level.settings, "spare_islands")
    pairs = list(zip(table[0::2], table[1::2]))
    islands = list(dict.fromkeys(island for island, _ in pairs))
    groups = int(need(level.settings, "spare_groups"))
    mix = need(level.settings, "spare_group")
    planned = {cell: int(count) * groups for cell, count in zip(mix[0::2], mix[1::2])}
    limit = int(need(level.settings, "spare_tie_loads"))
    misses = []

    # Spares that an ECO has taken, as its list names them
    used = {spare.instance for spare in used_list or []}
    if used_list is not None:
        misses += mismatches(used_list, {inst.getName(): inst.getMaster().getName() for inst in level.spares})

    # Centroid of each island's logic
    sums = {island: [0, 0, 0] for island in islands}
    for inst in level.cells:
        master = inst.getMaster()
        if inst.getName().startswith("spare_") or not inst.isPlaced() or is_filler(master) \
                or master.getName() == "sg13g2_antennanp":
            continue
        unit = unit_of(inst.getName())
        for island, pattern in pairs:
            if fnmatch.fnmatchcase(unit, pattern):
                x, y = centre(inst.getBBox())
                sums[island][0] += x
                sums[island][1] += y
                sums[island][2] += 1
                break

    by_island = {island: [] for island in islands}
    for inst in level.spares:
        island = inst.getName().split("_")[1] if inst.getName().count("_") >= 2 else ""
        if island not in by_island:
            misses.append(f"{inst.getName()} belongs to no island")
            continue
        by_island[island].append(inst)

    for island in islands:
        spares = [inst for inst in by_island[island] if not inst.getMaster().getName().startswith("sg13g2_tie")]
        ties = [inst for inst in by_island[island] if inst.getMaster().getName().startswith("sg13g2_tie")]
        if not spares:
            misses.append(f"island {island} has no spares")
            continue
        held = {}
        for inst in spares:
            held[inst.getMaster().getName()] = held.get(inst.getMaster().getName(), 0) + 1
        for cell in sorted(set(planned) | set(held)):
            if held.get(cell, 0) != planned.get(cell, 0):
                misses.append(f"island {island} holds {held.get(cell, 0)} {cell}, planned {planned.get(cell, 0)}")

        # Inputs on spare ties, outputs open, gates and ties dont_touch, no scan flop
        for inst in spares:
            name = inst.getName()
            if inst.getMaster().findMTerm("SCD") is not None:
                misses.append(f"{name} is a scan flop, which the chains would take")
            flop = inst.getMaster().getName().startswith("sg13g2_df")
            if from_db and not flop and not inst.isDoNotTouch():
                misses.append(f"{name} is not dont_touch")
            if name in used:
                misses += used_connections(inst)
                continue
            for iterm in inst.getITerms():
                if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
                    continue
                net = iterm.getNet()
                pin = iterm.getMTerm().getName()
                if iterm.isInputSignal():
                    source = driver(net) if net is not None else None
                    if source is None or not source.getInst().getName().startswith(f"spare_{island}_tie"):
                        misses.append(f"{name}/{pin} is not tied by a spare tie cell of its island")
                elif iterm.isOutputSignal() and net is not None:
                    misses.append(f"{name}/{pin} drives {net.getName()}")
        loads = []
        for tie in ties:
            if from_db and not tie.isDoNotTouch():
                misses.append(f"{tie.getName()} is not dont_touch")
            outputs = [iterm for iterm in tie.getITerms() if iterm.isOutputSignal()]
            net = outputs[0].getNet() if outputs else None
            count = 0 if net is None else sum(1 for iterm in net.getITerms() if not iterm.isOutputSignal()
                                              and iterm.getInst().getMaster().getName() != "sg13g2_antennanp")
            loads.append(count)
            if count > limit:
                misses.append(f"{tie.getName()} drives {count} pins, more than {limit}")
            if net is not None and not net.getName().startswith("spare_"):
                misses.append(f"{tie.getName()} drives {net.getName()}, which is no spare net")

        # Where the island stands against its logic
        boxes = [inst.getBBox() for inst in spares]
        x = (min(box.xMin() for box in boxes) + max(box.xMax() for box in boxes)) / 2
        y = (min(box.yMin() for box in boxes) + max(box.yMax() for box in boxes)) / 2
        where = f"at ({level.um(x):.1f}, {level.um(y):.1f}) um"
        total_x, total_y, count = sums[island]
        if count:
            distance = level.um(((x - total_x / count) ** 2 + (y - total_y / count) ** 2) ** 0.5)
            where += f", {distance:.0f} um from the centroid of its {count} logic cells"
        else:
            where += ", no logic cell matches its pattern"
            misses.append(f"island {island} serves no logic cell")
        names = ", ".join(f"{held[cell]} {cell.replace('sg13g2_', '')}" for cell in sorted(held))
        report.figure(f"island {island}: {len(spares)} spares ({names}), {len(ties)} ties "
                      f"of up to {max(loads, default=0)} loads, {where}")
        if used_list is not None:
            taken = [inst for inst in spares if inst.getName() in used]
            free = [inst for inst in spares if inst.getName() not in used]
            report.figure(f"spares of island {island}: {len(taken)} used ({cell_counts(taken)}), "
                          f"{len(free)} free ({cell_counts(free)})")
    if not from_db:
        report.figure("dont_touch is not judged on a DEF, which does not carry it")
    per_island = sum(planned.values())
    if used_list is None:
        kept = "inputs tied and outputs open"
    else:
        kept = f"{len(used)} used as listed with their inputs driven and outputs loaded, the rest tied and open"
    report.result("spares", misses, f"{len(islands)} islands of {per_island} spares each, "
                  f"{len(level.spares)} spare cells with their ties, {kept}")


# Layers

def check_layers(level, report, name):
    tech = level.block.getTech()
    low, high = (tech.findLayer(layer).getRoutingLevel() for layer in SIGNAL_LAYERS)
    misses = []
    if need(level.settings, "signal_layers") != list(SIGNAL_LAYERS):
        misses.append(f"the settings route signals on {need(level.settings, 'signal_layers')}")
    supply = need(level.settings, "supply_pin_layer")
    if supply != SUPPLY_PIN_LAYER[name]:
        misses.append(f"the settings put supply pins on {supply}, not {SUPPLY_PIN_LAYER[name]}")
    for bterm in level.block.getBTerms():
        for box in bterm_boxes(bterm):
            layer = box.getTechLayer()
            if bterm.getSigType() in ("POWER", "GROUND"):
                if layer.getName() != supply:
                    misses.append(f"supply pin {bterm.getName()} on {layer.getName()}")
            elif not low <= layer.getRoutingLevel() <= high:
                misses.append(f"pin {bterm.getName()} on {layer.getName()}")
    wired = 0
    for net in level.block.getNets():
        wire = net.getWire()
        if net.getSigType() in ("POWER", "GROUND") or wire is None:
            continue
        wired += 1
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            step = decoder.next()
            if step == odb.dbWireDecoder.END_DECODE:
                break
            if step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
                layer = decoder.getLayer()
                if not low <= layer.getRoutingLevel() <= high:
                    misses.append(f"net {net.getName()} on {layer.getName()}")
                    break
    report.figure(f"signal layers {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}, {wired} routed signal nets, supply pins on {supply}")
    report.result("layers", misses, "signals within Metal1 to Metal5, supply pins on their layer")


def main():
    parser = argparse.ArgumentParser(description="run under openroad -python -exit; exits 1 on any miss")
    parser.add_argument("--level", required=True, choices=("solve_part", "atria_ics"))
    parser.add_argument("--db")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--settings", required=True)
    parser.add_argument("--partition-settings", default="flow/settings_solve_part.tcl")
    parser.add_argument("--placed", action="store_true",
                        help="a database before the tree, whose utilization is reported and not judged")
    parser.add_argument("--used-spares", help="list of the spares that an ECO has taken, 'instance cell use' a line")
    arguments = parser.parse_args()
    if bool(arguments.db) == bool(arguments.def_file):
        raise ValueError("give exactly one of --db and --def")
    settings = read_settings(arguments.settings)
    used_list = read_list(arguments.used_spares) if arguments.used_spares else None
    tech, design = load(arguments)
    level = Level(design.getBlock(), settings)
    report = Report()
    print(f"check_floorplan {arguments.level}: {arguments.db or arguments.def_file}"
          + (f", spares used as {arguments.used_spares} lists" if arguments.used_spares else ""))
    check_outline(level, report)
    check_utilization(level, report, arguments.level, arguments.placed)
    check_halos(level, report)
    if arguments.level == "solve_part":
        check_partition_pins(level, report)
        check_banks(level, report)
        check_scan(level, report, arguments.level, None)
    else:
        check_top_pins(level, report)
        check_top_macros(level, report)
        check_scan(level, report, arguments.level, read_settings(arguments.partition_settings))
    check_spares(level, report, bool(arguments.db), used_list)
    check_layers(level, report, arguments.level)
    if report.misses:
        print(f"check_floorplan: {report.misses} misses")
        sys.exit(1)
    print("check_floorplan: all targets met")


try:
    main()
except SystemExit:
    raise
except Exception as error:
    print(f"FAIL read: {type(error).__name__}: {error}")
    sys.exit(1)
