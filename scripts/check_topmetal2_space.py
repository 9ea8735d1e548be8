#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys
from pathlib import Path

from klayout_batch import run_klayout

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
RULES = KIT / "libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json"
DECK = ROOT / "scripts/topmetal2_space.drc"
TIME_LIMIT_S = 20 * 60


def fail(message):
    print(f"topmetal2-space FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", type=Path)
    parser.add_argument("--top", help="top cell (default: the layout's only top cell)")
    parser.add_argument("--work", type=Path, default=ROOT / "build/checks/topmetal2_space")
    args = parser.parse_args()

    gds = args.gds.resolve()
    for path in (gds, RULES, DECK):
        if not path.is_file():
            fail(f"{path} is missing")
    if not shutil.which("klayout"):
        fail("klayout not found")
    try:
        import klayout.db  # noqa: F401, binds the shapes of the report's values
        import klayout.rdb as rdb
    except ImportError as error:
        fail(f"cannot import klayout.rdb: {error}")

    # deck
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    report = work / "topmetal2_space.lyrdb"
    log_path = work / "klayout.log"
    report.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(DECK), "-rd", f"input={gds}", "-rd", f"report={report}",
               "-rd", f"rules={RULES}"]
    if args.top:
        command += ["-rd", f"topcell={args.top}"]
    print(f"layout {gds}{f', top cell {args.top}' if args.top else ''}; rule values from {RULES}")
    log = run_klayout(command, log_path, TIME_LIMIT_S, fail)
    counted = [re.fullmatch(r"TM2.bR markers: (\d+), shielded (\d+)", line) for line in log.splitlines()]
    counted = [match for match in counted if match]
    if len(counted) != 1 or not report.is_file():
        fail(f"the deck did not finish; see {log_path}")

    # markers
    database = rdb.ReportDatabase("")
    try:
        database.load(str(report))
    except RuntimeError as error:
        fail(f"cannot read {report}: {error}")
    names = {category.name() for category in database.each_category()}
    if not {"TM2.bR", "TM2.bR_shielded"} <= names:
        fail(f"{report} lacks the TM2.bR categories")
    top = args.top or database.top_cell_name
    boxes = {"TM2.bR": [], "TM2.bR_shielded": []}
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        cell = database.cell_by_id(item.cell_id()).name()
        if rule not in boxes or cell != top:
            fail(f"unexpected {rule} item in cell {cell} of {report}")
        pairs = [value.edge_pair().bbox() for value in item.each_value() if value.is_edge_pair()]
        if len(pairs) != 1:
            fail(f"a {rule} item of {report} holds no single edge pair")
        boxes[rule].append(pairs[0])
    for rule, group in zip(boxes, counted[0].groups()):
        if len(boxes[rule]) != int(group):
            fail(f"{report} holds {len(boxes[rule])} {rule} items, the deck counted {group}")

    # a pair of wide lines is found once from each side
    def key(box):
        return tuple(round(coordinate, 3) for coordinate in (box.left, box.bottom, box.right, box.top))

    markers = sorted({key(box): box for box in boxes["TM2.bR"]}.values(), key=lambda box: (box.center().x, box.center().y))
    if not {key(box) for box in boxes["TM2.bR_shielded"]} <= {key(box) for box in markers}:
        fail("a marker of the kit's shielded check is not among the TM2.bR markers")

    for box in markers:
        centre = box.center()
        print(f"FAIL TM2.bR at ({centre.x:.2f}, {centre.y:.2f}) um, {box.width():.2f} by {box.height():.2f} um")
    summary = f"{len(markers)} TM2.bR markers ({len(boxes['TM2.bR_shielded'])} with the kit's shielded check)"
    if markers:
        print(f"topmetal2-space FAIL {summary}")
        sys.exit(1)
    print(f"topmetal2-space PASS {summary}")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"topmetal2-space FAIL the check crashed: {type(error).__name__}: {error}")
        raise SystemExit(1) from error
