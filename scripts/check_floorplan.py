#!/usr/bin/env python3
import argparse
import os
import re
import statistics
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    odb = None

# the placed utilization starts at 52% and grows with scan flops and repair buffers
UTILIZATION_BAND = (0.50, 0.60)
STARTING_UTILIZATION = 0.52
HALO = 40.0
LOGIC_DEPTH = 100.0
MIN_FACING_CELLS = 10
MAX_READ_DISTANCE = 100.0
SIGNAL_LAYERS = ("Metal1", "Metal5")
CHAINS = 4
CHAIN_BALANCE = 0.05
PAD_DEPTH = 320.0


def bus(port, width):
    return [f"{port}[{bit}]" for bit in range(width)]


# pad order of the specification, north and south from west to east, west and
# east from south to north, with supply pads by kind
PAD_ORDER = {
    "north": bus("ts_data", 20) + ["ts_clk", "ts_valid", "ts_line_start", "ts_shot_start"]
    + bus("depth_data", 8) + ["depth_clk", "depth_valid", "depth_frame_start",
                              "IOVDD", "IOVSS", "IOVDD", "IOVSS"],
    "west": ["VDD", "VSS", "scan_en", "test_mode"] + bus("scan_in", 4) + ["VDD", "VSS"],
    "east": ["VDD", "VSS", "ring_clk", "ring_in", "ring_strobe", "ring_out"]
    + bus("scan_out", 4) + ["VDD", "VSS"],
    "south": ["IOVDD", "IOVSS", "VDD", "VSS", "clk_core", "rst_n", "VDD", "VSS", "IOVDD", "IOVSS"],
}
SUPPLY_PADS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS",
               "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}
MACRO_GROUP = re.compile(r"(g_lane|g_bank)\\?\[(\d+)\\?\]")


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def __call__(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


class Box:
    def __init__(self, x0, y0, x1, y1):
        self.x0, self.y0, self.x1, self.y1 = x0, y0, x1, y1

    def overlap(self, other):
        width = min(self.x1, other.x1) - max(self.x0, other.x0)
        height = min(self.y1, other.y1) - max(self.y0, other.y0)
        return width * height if width > 0 and height > 0 else 0.0

    def inside(self, other):
        return (self.x0 >= other.x0 - 1e-3 and self.y0 >= other.y0 - 1e-3
                and self.x1 <= other.x1 + 1e-3 and self.y1 <= other.y1 + 1e-3)

    def area(self):
        return (self.x1 - self.x0) * (self.y1 - self.y0)

    def centre(self):
        return (self.x0 + self.x1) / 2, (self.y0 + self.y1) / 2


def box(rect, unit):
    return Box(rect.xMin() / unit, rect.yMin() / unit, rect.xMax() / unit, rect.yMax() / unit)


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r'set env\((\w+)\) "(.*)"$', line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def pin_edge(inst):
    # the edge that holds the macro's signal pins, in the placed frame
    master = inst.getMaster()
    ys = []
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for geometry in mpin.getGeometry():
                ys.append((geometry.yMin() + geometry.yMax()) / 2)
    if not ys:
        return None
    bottom = statistics.mean(ys) < master.getHeight() / 2
    orient = inst.getOrient()
    if orient in ("R0", "MY"):
        return "south" if bottom else "north"
    if orient in ("MX", "R180"):
        return "north" if bottom else "south"
    return orient


def check_pads(block, unit, report):
    die = box(block.getDieArea(), unit)
    rows = {edge: [] for edge in PAD_ORDER}
    ring = {edge: [] for edge in PAD_ORDER}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isPad():
            continue
        bounds = box(inst.getBBox(), unit)
        x, y = bounds.centre()
        if y > die.y1 - PAD_DEPTH and die.x0 + PAD_DEPTH < x < die.x1 - PAD_DEPTH:
            edge, key = "north", x
        elif y < die.y0 + PAD_DEPTH and die.x0 + PAD_DEPTH < x < die.x1 - PAD_DEPTH:
            edge, key = "south", x
        elif x < die.x0 + PAD_DEPTH and die.y0 + PAD_DEPTH < y < die.y1 - PAD_DEPTH:
            edge, key = "west", y
        elif x > die.x1 - PAD_DEPTH and die.y0 + PAD_DEPTH < y < die.y1 - PAD_DEPTH:
            edge, key = "east", y
        else:
            continue
        span = (bounds.x0, bounds.x1) if edge in ("north", "south") else (bounds.y0, bounds.y1)
        ring[edge].append(span)
        if master.getType() == "PAD_SPACER":
            continue
        name = SUPPLY_PADS.get(master.getName())
        if name is None:
            pad = inst.findITerm("pad")
            net = pad.getNet() if pad else None
            ports = net.getBTerms() if net else []
            name = ports[0].getName() if len(ports) == 1 else f"?{inst.getName()}"
        rows[edge].append((key, name))

    for edge, expected in PAD_ORDER.items():
        found = [name for _, name in sorted(rows[edge])]
        if found == expected:
            report(True, f"pads {edge}", f"{len(found)} pads in the specified order")
        else:
            first = next((index for index, (a, b) in enumerate(zip(found, expected)) if a != b),
                         min(len(found), len(expected)))
            report(False, f"pads {edge}", f"{len(found)} pads, expected {len(expected)};"
                   f" first difference at position {first}:"
                   f" {found[first] if first < len(found) else 'none'}"
                   f" for {expected[first] if first < len(expected) else 'none'}")

        # pads and fillers close the ring from corner to corner
        spans = sorted(ring[edge])
        low = die.x0 if edge in ("north", "south") else die.y0
        high = die.x1 if edge in ("north", "south") else die.y1
        position = low + PAD_DEPTH
        gaps = 0
        for start, end in spans:
            if abs(start - position) > 1e-3:
                gaps += 1
            position = max(position, end)
        if abs(position - (high - PAD_DEPTH)) > 1e-3:
            gaps += 1
        report(gaps == 0, f"pad ring {edge}", "closed from corner to corner" if gaps == 0
               else f"{gaps} gap(s) or overlap(s) between pad cells")


def check_macros(block, unit, report, core, cells):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    hard = [box(blockage.getBBox(), unit) for blockage in block.getBlockages()
            if not blockage.isSoft()]
    outlines = {inst.getName(): box(inst.getBBox(), unit) for inst in macros}

    report(len(macros) == 11, "macro count", f"{len(macros)} macros")
    for inst in macros:
        name = inst.getName()
        outline = outlines[name]
        short = MACRO_GROUP.search(name)
        label = f"{short.group(1)}[{short.group(2)}]" if short else name
        status = inst.getPlacementStatus()
        report(status in ("FIRM", "LOCKED", "COVER") and outline.inside(core), f"macro {label} placed",
               f"{inst.getOrient()} at ({outline.x0:.2f}, {outline.y0:.2f}), {status}")
        overlaps = [other for other, shape in outlines.items() if other != name and shape.overlap(outline) > 0]
        if overlaps:
            report(False, f"macro {label} overlap", f"overlaps {len(overlaps)} macro(s)")

        edge = pin_edge(inst)
        if edge not in ("north", "south"):
            report(False, f"macro {label} orientation", f"pins face {edge}")
            continue
        if edge == "south":
            halo = Box(outline.x0, outline.y0 - HALO, outline.x1, outline.y0)
            beyond = Box(outline.x0, outline.y0 - HALO - LOGIC_DEPTH, outline.x1, outline.y0 - HALO)
        else:
            halo = Box(outline.x0, outline.y1, outline.x1, outline.y1 + HALO)
            beyond = Box(outline.x0, outline.y1 + HALO, outline.x1, outline.y1 + HALO + LOGIC_DEPTH)

        # keep-out in front of the pins
        problems = []
        if not halo.inside(core):
            problems.append("leaves the core")
        if any(shape.overlap(halo) > 0 for other, shape in outlines.items() if other != name):
            problems.append("meets another macro")
        covered = sum(shape.overlap(halo) for shape in hard)
        if covered < 0.999 * halo.area():
            problems.append(f"{100 * covered / halo.area():.0f}% under hard blockage")
        intruders = sum(1 for cell in cells if cell.overlap(halo) > 0)
        if intruders:
            problems.append(f"{intruders} cells inside")
        report(not problems, f"macro {label} keep-out",
               f"{HALO:.0f} um {edge} of the pins" + (": " + ", ".join(problems) if problems else ""))

        # the pins face logic
        facing = sum(1 for cell in cells if beyond.x0 <= cell.centre()[0] <= beyond.x1
                     and beyond.y0 <= cell.centre()[1] <= beyond.y1)
        report(facing >= MIN_FACING_CELLS and beyond.inside(core), f"macro {label} orientation",
               f"pins face {edge}, {facing} cells within {LOGIC_DEPTH:.0f} um beyond the keep-out")

        # read data is registered at the macro's DOUT pins
        distances = []
        for iterm in inst.getITerms():
            if not iterm.getMTerm().getName().startswith("A_DOUT") or iterm.getNet() is None:
                continue
            pin_x, pin_y = box(iterm.getBBox(), unit).centre()
            for load in iterm.getNet().getITerms():
                master = load.getInst().getMaster().getName()
                if load.isInputSignal() and (master.startswith("sg13g2_sdf") or master.startswith("sg13g2_df")):
                    x, y = box(load.getInst().getBBox(), unit).centre()
                    distances.append(abs(x - pin_x) + abs(y - pin_y))
        distances.sort()
        median = distances[len(distances) // 2] if distances else float("inf")
        report(median <= MAX_READ_DISTANCE, f"macro {label} read registers",
               f"{len(distances)} registers on DOUT, median {median:.0f} um from their pins"
               + (f", farthest {distances[-1]:.0f} um" if distances else ""))


def check_macro_backs(block, unit, report, core):
    # logic in a shallow strip between a macro's back and the core edge or the
    # next macro reaches the rest of the core only through the channels, since
    # no vertical layer crosses a memory
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    outlines = [box(inst.getBBox(), unit) for inst in macros]
    strips = []
    for inst, outline in zip(macros, outlines):
        edge = pin_edge(inst)
        if edge == "south":
            limit = min([core.y1] + [other.y0 for other in outlines
                                     if other.y0 >= outline.y1 and other.x0 < outline.x1 and other.x1 > outline.x0])
            strip = Box(outline.x0, outline.y1, outline.x1, limit)
        elif edge == "north":
            limit = max([core.y0] + [other.y1 for other in outlines
                                     if other.y1 <= outline.y0 and other.x0 < outline.x1 and other.x1 > outline.x0])
            strip = Box(outline.x0, limit, outline.x1, outline.y0)
        else:
            continue
        if 0 < strip.y1 - strip.y0 <= HALO + LOGIC_DEPTH:
            strips.append(strip)

    # pad registers may sit there, under their pads, with the buffers that feed
    # only them and the buffers that only they feed (their scan branches)
    def loads(inst):
        return [other.getInst() for iterm in inst.getITerms()
                if iterm.isOutputSignal() and iterm.getNet() is not None
                for other in iterm.getNet().getITerms() if other.isInputSignal()]

    def drivers(inst):
        return [other.getInst() for iterm in inst.getITerms()
                if iterm.isInputSignal() and iterm.getNet() is not None
                and iterm.getNet().getSigType() not in ("POWER", "GROUND", "CLOCK")
                for other in iterm.getNet().getITerms() if other.isOutputSignal()]

    pad_registers = {inst.getId() for inst in block.getInsts() if inst.getMaster().isSequential()
                     and any(load.getMaster().isPad() for load in loads(inst))}
    inside = []
    for inst in block.getInsts():
        if not inst.getMaster().getType().startswith("CORE") or not inst.isPlaced():
            continue
        x, y = box(inst.getBBox(), unit).centre()
        if not any(strip.x0 < x < strip.x1 and strip.y0 < y < strip.y1 for strip in strips):
            continue
        fanout = loads(inst)
        if inst.getId() in pad_registers or (fanout and all(
                load.getId() in pad_registers or load.getMaster().isPad() for load in fanout)):
            continue
        sources = drivers(inst)
        if sources and all(source.getId() in pad_registers for source in sources):
            continue
        inside.append(box(inst.getBBox(), unit))
    report(not inside, "macro backs",
           f"{len(inside)} cells ({sum(cell.area() for cell in inside):.0f} um2) besides pad registers"
           f" in the {len(strips)} strips of at most {HALO + LOGIC_DEPTH:.0f} um behind macros")


def check_utilization(block, unit, report, core, cells, settings):
    cell_area = sum(cell.area() for cell in cells)
    macro_area = sum(box(inst.getBBox(), unit).area() for inst in block.getInsts()
                     if inst.getMaster().isBlock())
    utilization = (cell_area + macro_area) / core.area()
    low, high = UTILIZATION_BAND
    report(low <= utilization <= high, "utilization",
           f"{100 * utilization:.1f}% ({cell_area / 1e6:.3f} mm2 cells, {macro_area / 1e6:.3f} mm2 macros,"
           f" {core.area() / 1e6:.3f} mm2 core), band {100 * low:.0f} to {100 * high:.0f}%")

    density = float(settings.get("PLACE_DENSITY", "nan"))
    report(STARTING_UTILIZATION <= density <= high + 0.1, "placement density",
           f"PLACE_DENSITY {density}")

    for name, shape in (("DIE_AREA", block.getDieArea()), ("CORE_AREA", block.getCoreArea())):
        stated = [float(value) for value in settings.get(name, "").split()]
        actual = box(shape, unit)
        actual = [actual.x0, actual.y0, actual.x1, actual.y1]
        ok = len(stated) == 4 and all(abs(a - b) < 4.0 for a, b in zip(stated, actual))
        report(ok, f"setting {name}", f"{' '.join(f'{value:g}' for value in actual)} in the database")


def check_layers(block, report, settings):
    tech = block.getDataBase().getTech()
    order = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    low, high = SIGNAL_LAYERS
    minimum = settings.get("MIN_ROUTING_LAYER", "")
    maximum = settings.get("MAX_ROUTING_LAYER", "")
    ok = (minimum in order and maximum == high
          and order.index(low) <= order.index(minimum) <= order.index(maximum))
    report(ok, "routing layers", f"signals on {minimum or '?'} to {maximum or '?'}")

    limit = order.index(high)
    above = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getName() in order and order.index(layer.getName()) > limit:
                above.add(net.getName())
    report(not above, "signal wires", f"{len(above)} signal nets above {high}")


def chain_step(net, seen):
    # loads that continue a chain: a scan input, a lockup latch or the scan-out gate
    found = []
    queue = [net]
    while queue:
        current = queue.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if master.startswith("sg13g2_sdf") and pin == "SCD":
                found.append(inst)
            elif master.startswith("sg13g2_dllrq") and pin == "D":
                found.append(inst)
            elif inst.getName().startswith("scan_out_gate") and pin == "A":
                found.append(inst)
            elif master.startswith("sg13g2_buf") or master.startswith("sg13g2_dlygate"):
                queue.append(inst.findITerm("X").getNet())
    return found


def check_scan(block, report):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf")]
    if not flops:
        report(True, "scan", "no scan flops in the database, chains not required")
        return

    lengths = []
    problems = []
    covered = set()
    for chain in range(CHAINS):
        port = block.findBTerm(f"scan_in[{chain}]")
        pad = next((iterm.getInst() for iterm in port.getNet().getITerms()
                    if iterm.getInst().getMaster().isPad()), None) if port else None
        if pad is None:
            problems.append(f"no pad on scan_in[{chain}]")
            lengths.append(0)
            continue
        net = pad.findITerm("p2c").getNet()
        length = 0
        seen = set()
        ended = None
        while True:
            steps = chain_step(net, seen)
            if len(steps) != 1:
                problems.append(f"chain {chain} forks or stops after {length} registers ({len(steps)} successors)")
                break
            inst = steps[0]
            if inst.getName().startswith("scan_out_gate"):
                out_net = inst.findITerm("X").getNet()
                ended = next((iterm.getInst() for iterm in out_net.getITerms()
                              if iterm.getInst().getMaster().isPad()), None)
                break
            if inst.getMaster().getName().startswith("sg13g2_sdf"):
                length += 1
                covered.add(inst.getId())
            net = inst.findITerm("Q").getNet()
        lengths.append(length)
        if ended is not None:
            port_net = ended.findITerm("pad").getNet()
            names = [bterm.getName() for bterm in port_net.getBTerms()] if port_net else []
            if names != [f"scan_out[{chain}]"]:
                problems.append(f"chain {chain} ends at {names}")

    report(not problems, "scan chains", f"{CHAINS} chains of {lengths} registers"
           + ("; " + "; ".join(problems) if problems else ""))
    report(len(covered) == len(flops), "scan coverage", f"{len(covered)} of {len(flops)} scan flops on a chain")
    if min(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        report(spread <= CHAIN_BALANCE, "scan balance",
               f"longest and shortest differ by {100 * spread:.1f}%, limit {100 * CHAIN_BALANCE:.0f}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--settings", help="the flow's vars.tcl (default: beside the database's run)")
    args = parser.parse_args()

    database = Path(args.database).resolve()
    settings_path = Path(args.settings) if args.settings else \
        Path(str(database.parent).replace("/results/", "/objects/")) / "vars.tcl"
    for path in (database, settings_path):
        if not path.exists():
            sys.exit(f"check_floorplan: {path} is missing")

    db = odb.read_db(odb.dbDatabase.create(), str(database))
    if db is None or db.getChip() is None:
        sys.exit(f"check_floorplan: cannot read {database}")
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    settings = read_settings(settings_path)
    core = box(block.getCoreArea(), unit)
    cells = [box(inst.getBBox(), unit) for inst in block.getInsts()
             if inst.getMaster().getType().startswith("CORE") and inst.isPlaced()]
    unplaced = sum(1 for inst in block.getInsts()
                   if inst.getMaster().getType().startswith("CORE") and not inst.isPlaced())

    report = Report()
    report(unplaced == 0 and cells, "placement", f"{len(cells)} cells placed, {unplaced} unplaced")
    check_utilization(block, unit, report, core, cells, settings)
    check_macros(block, unit, report, core, cells)
    check_macro_backs(block, unit, report, core)
    check_pads(block, unit, report)
    check_layers(block, report, settings)
    check_scan(block, report)

    print(f"{report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    if odb is None:
        # odb is only importable inside OpenROAD's own interpreter
        try:
            os.execvp("openroad", ["openroad", "-python", "-no_init", "-exit",
                                   os.path.abspath(__file__), *sys.argv[1:]])
        except OSError as error:
            sys.exit(f"check_floorplan: cannot start openroad: {error}")
    main()
