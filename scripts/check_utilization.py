#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

try:
    import odb
except ImportError:
    odb = None

ROOT = Path(__file__).resolve().parent.parent
PLACED = ROOT / "build/flow/results/ihp-sg13g2/binturong/base/3_place.odb"

# the band covers the error of the planned cell area and the rounding of the core height
STARTING = 52.0
BAND = 3.0

# names that OpenROAD's resizer and clock tree give the buffers they insert
REPAIR_NAME = re.compile(r"^(place|fanout|wire|load_slew|max_cap|max_length|split|rebuffer|hold|input|output"
                         r"|clkbuf|clkload|delay|repair)_?\d+$")
REPAIR_MASTER = re.compile(r"^sg13g2_(buf|inv|dlygate\w*)_\d+$")
FILL_MASTER = re.compile(r"^sg13g2_(fill|decap)_\d+$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", nargs="?", default=str(PLACED))
    parser.add_argument("--scale-cells", type=float, default=1.0,
                        help="multiply the cell area by this factor, to see the check fail")
    args = parser.parse_args()

    database = Path(args.database)
    if not database.is_file():
        sys.exit(f"FAIL utilization: {database} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(database))
    if db.getChip() is None or db.getChip().getBlock() is None:
        sys.exit(f"FAIL utilization: cannot read {database}")
    block = db.getChip().getBlock()
    area = 1.0 / block.getDbUnitsPerMicron() ** 2

    # cells by kind
    design_area, repair_area, macro_area = 0.0, 0.0, 0.0
    repair = Counter()
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macro_area += inst.getBBox().getDX() * inst.getBBox().getDY() * area
            continue
        if not master.getType().startswith("CORE") or FILL_MASTER.match(master.getName()):
            continue
        if not inst.isPlaced():
            unplaced += 1
        cell_area = master.getWidth() * master.getHeight() * area
        name = inst.getName()
        if REPAIR_MASTER.match(master.getName()) and REPAIR_NAME.match(name):
            repair[re.sub(r"_?\d+$", "", name)] += 1
            repair_area += cell_area
        else:
            design_area += cell_area
    design_area *= args.scale_cells
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() * area
    if core_area <= 0 or macro_area <= 0 or design_area <= 0:
        sys.exit(f"FAIL utilization: core {core_area:.0f} um2, macros {macro_area:.0f} um2, cells {design_area:.0f} um2")
    if unplaced:
        sys.exit(f"FAIL utilization: {unplaced} cells are not placed in {database}")

    starting = 100 * (design_area + macro_area) / core_area
    with_repair = 100 * (design_area + repair_area + macro_area) / core_area
    free = 100 * (design_area + repair_area) / (core_area - macro_area)

    print(f"database {database}{f', cell area scaled by {args.scale_cells}' if args.scale_cells != 1 else ''}")
    print(f"core {core_area / 1e6:.4f} mm2, macros {macro_area / 1e6:.4f} mm2, free core {(core_area - macro_area) / 1e6:.4f} mm2")
    print(f"cells {design_area / 1e6:.4f} mm2 without repair buffers, "
          f"{repair_area / 1e6:.4f} mm2 in {sum(repair.values())} repair buffers "
          f"({', '.join(f'{prefix} {count}' for prefix, count in repair.most_common())})")
    print("utilization is (cells + macros) / core area, the definition that derives the core height "
          "from the specification's 52%")
    print(f"  without repair buffers {starting:.1f}%, with them {with_repair:.1f}%; "
          f"all cells over the free core area {free:.1f}%")

    ok = abs(starting - STARTING) <= BAND
    print(f"{'PASS' if ok else 'FAIL'} utilization: {starting:.1f}% without the flow's repair buffers, "
          f"band {STARTING - BAND:.0f}% to {STARTING + BAND:.0f}% around the specification's {STARTING:.0f}%")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    if odb is None:
        # odb can only be imported in OpenROAD's own interpreter
        try:
            os.execvp("openroad", ["openroad", "-python", "-no_init", "-no_splash", "-exit",
                                   os.path.abspath(__file__), *sys.argv[1:]])
        except OSError as error:
            sys.exit(f"FAIL utilization: cannot start openroad: {error}")
    main()
