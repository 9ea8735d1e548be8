#!/usr/bin/env python3
import argparse
import math
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

try:
    import odb
except ImportError:
    odb = None

SPARE = re.compile(r"^spare_([^_]+)_(.+)$")
TIE_NAME = re.compile(r"^tie_\d+$")
TIE_MASTER = re.compile(r"^sg13g2_tie(lo|hi)$")
TIE_FANOUT = 8

# cells of one group, matched by master prefix so that any drive strength counts
GROUP = {"nand2": 2, "nor2": 2, "inv": 2, "and2": 1, "or2": 1, "mux2": 1, "a21oi": 1, "buf": 1, "sdfrbpq": 1}
LOGIC_MASTER = re.compile(r"^sg13g2_(" + "|".join(GROUP) + r")_\d+$")

# isSequential() is only set when Liberty was loaded, so the names count as well.
# The delay cells (sg13g2_dlygate*) are buffers and must not be taken for latches.
REGISTER = re.compile(r"^sg13g2_(s?df|dl[hl])")
FILL = re.compile(r"^sg13g2_(fill|decap)_")
RING = re.compile(r"^sg13g2_(Corner|Filler)")

# odb reports a DEF FIXED instance as LOCKED
FIXED = {"FIRM", "FIXED", "LOCKED"}
UNPLACED = {"NONE", "UNPLACED"}


def listed(names, limit=3):
    names = sorted(names)
    more = f" and {len(names) - limit} more" if len(names) > limit else ""
    return ", ".join(names[:limit]) + more


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    # the depth pad registers in the top row behind L1 lie 200.6 um above the
    # nearest rows outside its halo, so the bound is a little over 200 um
    parser.add_argument("--radius", type=float, default=205.0, help="um from a register to the nearest group")
    parser.add_argument("--no-flop", action="store_true", help="the groups contain no flip-flop")
    args = parser.parse_args()

    database = Path(args.database)
    if not database.is_file():
        sys.exit(f"FAIL spares: {database} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(database))
    if db.getChip() is None or db.getChip().getBlock() is None:
        sys.exit(f"FAIL spares: cannot read {database}")
    block = db.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    wanted = dict(GROUP, sdfrbpq=0) if args.no_flop else GROUP
    failures = []

    # sort instances
    groups = defaultdict(list)
    registers, malformed = [], []
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock() or master.isPad() or master.getType() == "COVER" or FILL.match(name) or RING.match(name):
            continue
        cells += 1
        if inst.getName().startswith("spare_"):
            match = SPARE.match(inst.getName())
            if match:
                groups[match.group(1)].append(inst)
            else:
                malformed.append(inst.getName())
        elif master.isSequential() or REGISTER.match(name):
            registers.append(inst)
    spares = sum(len(members) for members in groups.values())
    if malformed:
        failures.append(f"spare names without a group: {listed(malformed)}")

    # group contents
    for group, members in sorted(groups.items()):
        kinds = Counter()
        for inst in members:
            cell = SPARE.match(inst.getName()).group(2)
            master = inst.getMaster().getName()
            if TIE_MASTER.match(master):
                kinds["tie"] += 1
                if not TIE_NAME.match(cell):
                    failures.append(f"tie cell {inst.getName()} is not named spare_{group}_tie_<n>")
            elif TIE_NAME.match(cell):
                failures.append(f"{inst.getName()} is a {master}, not a tie cell")
            elif LOGIC_MASTER.match(master):
                kinds[LOGIC_MASTER.match(master).group(1)] += 1
            else:
                failures.append(f"group {group} has an extra {master} ({inst.getName()})")
        for kind, count in wanted.items():
            if kinds[kind] != count:
                failures.append(f"group {group} has {kinds[kind]} {kind} instead of {count}")
        if not kinds["tie"]:
            failures.append(f"group {group} has no tie cell")

    # placement status
    movable = [inst.getName() for members in groups.values() for inst in members
               if inst.getPlacementStatus() not in FIXED]
    if movable:
        failures.append(f"spares not placed FIRM or FIXED: {listed(movable)}")

    # ties and open outputs
    untied, connected, overloaded = [], [], []
    for group, members in groups.items():
        for inst in members:
            is_tie = bool(TIE_MASTER.match(inst.getMaster().getName()))
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                net = iterm.getNet()
                others = [] if net is None else [pin for pin in net.getITerms() if pin.getId() != iterm.getId()]
                block_pins = [] if net is None else list(net.getBTerms())
                if is_tie:
                    if len(others) + len(block_pins) > TIE_FANOUT:
                        overloaded.append(f"{inst.getName()} ({len(others) + len(block_pins)})")
                elif iterm.getIoType() == "OUTPUT":
                    if others or block_pins:
                        connected.append(pin_name(iterm))
                else:
                    drivers = [pin for pin in others if pin.getIoType() in ("OUTPUT", "INOUT")]
                    sources = [pin for pin in block_pins if pin.getIoType() in ("INPUT", "INOUT")]
                    tie = drivers[0].getInst() if len(drivers) == 1 and not sources else None
                    if (tie is None or not TIE_MASTER.match(tie.getMaster().getName())
                            or not tie.getName().startswith(f"spare_{group}_tie_")):
                        untied.append(pin_name(iterm))
    if untied:
        failures.append(f"inputs not tied within their group: {listed(untied)}")
    if connected:
        failures.append(f"outputs connected: {listed(connected)}")
    if overloaded:
        failures.append(f"ties driving more than {TIE_FANOUT} pins: {listed(overloaded)}")

    # register distance to the nearest group
    centres = {}
    for group, members in groups.items():
        boxes = [inst.getBBox() for inst in members]
        x_min, x_max = min(box.xMin() for box in boxes), max(box.xMax() for box in boxes)
        y_min, y_max = min(box.yMin() for box in boxes), max(box.yMax() for box in boxes)
        centres[group] = ((x_min + x_max) / 2, (y_min + y_max) / 2)
    worst = None
    beyond, loose = [], []
    for inst in registers:
        if inst.getPlacementStatus() in UNPLACED:
            loose.append(inst.getName())
            continue
        if not centres:
            continue
        box = inst.getBBox()
        x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
        distance, group = min((math.hypot(x - gx, y - gy) / micron, group) for group, (gx, gy) in centres.items())
        if worst is None or distance > worst[0]:
            worst = (distance, inst.getName(), group)
        if distance > args.radius:
            beyond.append(inst.getName())
    if loose:
        failures.append(f"registers not placed: {listed(loose)}")
    if beyond:
        failures.append(f"registers beyond {args.radius:g} um of every group: {listed(beyond)}")
    if not registers:
        failures.append("no registers found to measure")
    if not spares:
        failures.insert(0, "no spare cells in the database")

    share = 100 * spares / cells if cells else 0.0
    farthest = (f"farthest register {worst[1]} at {worst[0]:.1f} um from group {worst[2]}" if worst
                else "no register measured")
    print(f"spares in {database}: {len(groups)} groups, {spares} cells with ties, {share:.2f}% of {cells} "
          f"standard cells, {farthest}, radius {args.radius:g} um")
    if failures:
        print(f"FAIL spares: {'; '.join(failures)}")
        sys.exit(1)
    print("PASS spares")


if __name__ == "__main__":
    if odb is None:
        # odb can only be imported in OpenROAD's own interpreter. OpenROAD aborts on a
        # file that is not a database, so it runs as a child and an abort still reports.
        try:
            run = subprocess.run(["openroad", "-python", "-no_init", "-no_splash", "-exit",
                                  os.path.abspath(__file__), *sys.argv[1:]])
        except OSError as error:
            sys.exit(f"FAIL spares: cannot start openroad: {error}")
        if run.returncode not in (0, 1, 2):
            sys.exit(f"FAIL spares: openroad stopped with status {run.returncode} before a verdict")
        sys.exit(run.returncode)
    main()
