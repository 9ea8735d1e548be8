#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    odb = None

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
FINAL = ROOT / "build/flow/results/ihp-sg13g2/binturong/base/6_final.odb"
NETS = ("VDD", "VSS")
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
TOLERANCE = 1e-3
SOURCE_REACH = 200.0


def fail(message):
    print(f"FAIL pad current: {message}")
    sys.exit(1)


def current_density(tech_lef, layer):
    """mA per um of width, from the layer's DCCURRENTDENSITY AVERAGE value."""
    text = tech_lef.read_text()
    body = re.search(rf"^LAYER\s+{layer}\s*$(.*?)^END\s+{layer}\s*$", text, re.M | re.S)
    if not body:
        fail(f"{tech_lef} has no layer {layer}")
    found = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)\s*;", body[1], re.M)
    if not found:
        fail(f"{tech_lef} gives {layer} no single DCCURRENTDENSITY AVERAGE value")
    return float(found[1])


def bond_widths(io_lef, layer):
    """{(macro, pin): width in um} of the pin's shapes on the layer along the cell's bond edge (y = 0)."""
    widths = {}
    macro = pin = current_layer = None
    for line in io_lef.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro, pin = words[1], None
        elif words[0] == "PIN" and macro:
            pin = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] in (pin, macro):
            pin = None if words[1] == pin else pin
            macro = None if words[1] == macro else macro
        elif words[0] == "OBS":
            pin = None
        elif words[0] == "LAYER":
            current_layer = words[1]
        elif words[0] == "RECT" and macro and pin and current_layer == layer:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            if abs(y0) < TOLERANCE:
                widths[(macro, pin)] = widths.get((macro, pin), 0.0) + (x1 - x0)
    return widths


def inside(box, x, y):
    return box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE


def read_segments(path):
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if [field.strip() for field in header or []] != HEADER:
            fail(f"{path} does not start with the header {','.join(HEADER)}")
        segments = []
        for number, row in enumerate(rows, start=2):
            try:
                segments.append((float(row[1]), float(row[2]), float(row[4]), float(row[5]), float(row[6])))
            except (ValueError, IndexError):
                fail(f"{path} line {number} cannot be read: {','.join(row)}")
    if not segments:
        fail(f"{path} holds no segments")
    return segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir", nargs="?", type=Path, default=ROOT / "build/signoff/binturong/ir",
                        help="folder of the sign-off IR run, holding VDD.current.csv and VSS.current.csv")
    parser.add_argument("--file", action="append", default=[], metavar="NET=CSV",
                        help="take this net's segment currents from another file")
    parser.add_argument("--database", type=Path, default=FINAL)
    parser.add_argument("--tech-lef", type=Path, default=KIT / "sg13g2_stdcell/lef/sg13g2_tech.lef")
    parser.add_argument("--io-lef", type=Path, default=KIT / "sg13g2_io/lef/sg13g2_io.lef")
    parser.add_argument("--layer", default="TopMetal2", help="the pad connection layer whose limit is applied")
    args = parser.parse_args()

    files = {net: args.ir / f"{net}.current.csv" for net in NETS}
    for given in args.file:
        net, _, path = given.partition("=")
        if net not in files or not path:
            fail(f"--file takes NET=CSV with NET one of {', '.join(NETS)}")
        files[net] = Path(path)
    for path in [args.database, args.tech_lef, args.io_lef, *files.values()]:
        if not path.is_file():
            fail(f"{path} is missing")

    density = current_density(args.tech_lef, args.layer)
    widths = bond_widths(args.io_lef, args.layer)
    if not widths:
        fail(f"{args.io_lef} has no pin shape on {args.layer} along a cell's bond edge")

    db = odb.dbDatabase.create()
    odb.read_db(db, str(args.database))
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"cannot read {args.database}")
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    print(f"database {args.database}")
    print(f"limit {density:g} mA/um on {args.layer} ({args.tech_lef.name}) times the pad pin's width on "
          f"{args.layer} at the bond edge ({args.io_lef.name})")

    failed = 0
    for net in NETS:
        # supply pads of the net and the pin shapes that feed it
        supply = block.findNet(net)
        if supply is None:
            fail(f"{args.database} has no net {net}")
        sources = [tuple(value / unit for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                   for port in supply.getBTerms() for pin in port.getBPins() for box in pin.getBoxes()]
        pads = []
        for inst in block.getInsts():
            if not inst.getMaster().isPad():
                continue
            for term in inst.getITerms():
                width = widths.get((inst.getMaster().getName(), term.getMTerm().getName()), 0.0)
                if width > 0 and term.getNet() is not None and term.getNet().getName() == net:
                    box = inst.getBBox()
                    pads.append((inst.getName().replace("\\", ""), width,
                                 ((box.xMin() + box.xMax()) / 2 / unit, (box.yMin() + box.yMax()) / 2 / unit)))
        if not pads:
            fail(f"no pad feeds {net} in {args.database}")

        segments = read_segments(files[net])
        total = 0.0
        for name, width, centre in sorted(pads):
            near = [(math.dist(centre, ((x0 + x1) / 2, (y0 + y1) / 2)), (x0, y0, x1, y1)) for x0, y0, x1, y1 in sources]
            distance, box = min(near, default=(math.inf, None))
            if distance > SOURCE_REACH:
                print(f"FAIL pad current {name} ({net}): no pin of {net} within {SOURCE_REACH:.0f} um")
                failed += 1
                continue

            # the file gives no direction, but nothing inside the pin draws current, so every
            # segment with one end on the pin carries current out of it
            crossing = [abs(amperes) for x0, y0, x1, y1, amperes in segments
                        if inside(box, x0, y0) != inside(box, x1, y1)]
            if not crossing:
                print(f"FAIL pad current {name} ({net}): no segment of {files[net].name} leaves its pin at "
                      f"({box[0]:g}, {box[1]:g}) to ({box[2]:g}, {box[3]:g})")
                failed += 1
                continue
            current = 1e3 * sum(crossing)
            limit = density * width
            total += current
            ok = current <= limit
            failed += not ok
            print(f"{'PASS' if ok else 'FAIL'} pad current {name} ({net}): {current:.2f} mA, limit {limit:.0f} mA "
                  f"({density:g} mA/um x {width:g} um), {100 * current / limit:.1f}% of it")
        print(f"{net}: {len(pads)} pads, {total:.2f} mA in all from {files[net]}")

    io_pads = [inst.getName() for inst in block.getInsts() if inst.getMaster().getType() == "PAD_POWER"
               and not any(term.getNet() is not None and term.getNet().getName() in NETS
                           and widths.get((inst.getMaster().getName(), term.getMTerm().getName()), 0) > 0
                           for term in inst.getITerms())]
    if io_pads:
        print(f"note: {len(io_pads)} I/O supply pads are outside the IR run and are not checked here")
    print(f"pad current: {'FAIL' if failed else 'PASS'} ({failed} failed)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    if odb is None:
        # odb can only be imported in OpenROAD's own interpreter
        try:
            os.execvp("openroad", ["openroad", "-python", "-no_init", "-no_splash", "-exit",
                                   os.path.abspath(__file__), *sys.argv[1:]])
        except OSError as error:
            fail(f"cannot start openroad: {error}")
    main()
