#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    odb = None

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
DECKS = KIT / "libs.tech/klayout/tech/drc/rule_decks"
STDCELL_GDS = KIT / "libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"
TIME_LIMIT_S = 120 * 60

# the kit's Ant.b ratio, and the ratio that may stand with the strict deck
KIT_LIMIT = 200.0
LIMIT = 220.0

# The strict deck is the kit's antenna.drc with four edits, the same as
#   sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/;
#          s/area(#{var})/area(d) > 0.16 ? 0 : &/' -e "s|^ *script_dir = .*|script_dir = '$D'|"
# with D the kit's rule_decks folder. The diode flag is never set, so that
# only Ant.b applies, and each layer's ratio is zeroed once a diffusion is
# joined to the gate at that layer. A diode joined only by a higher metal then
# no longer excuses the metal below it. Each edit must match exactly one line,
# so that a changed kit deck fails here instead of giving the lenient deck.
EDITS = [
    ("diode flag", r"area\(d\) > 0.16 \? 1 : 0", lambda match: "0"),
    ("diffusion per layer", r"\{ var =>", lambda match: '{ "d" => diode, var =>'),
    ("ratio zeroed at a diode", r"area\(#\{var\}\)", lambda match: "area(d) > 0.16 ? 0 : " + match.group(0)),
    ("rule values", r"^ *script_dir = .*", lambda match: f"script_dir = '{DECKS}'"),
]

# report values that hold each Ant.b rule's cumulative ratio
RATIO_TAGS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
         + [f"Ant.{rule}_{layer}" for layer in RATIO_TAGS for rule in "be"]
         + [f"Ant.{rule}_{layer}" for layer in VIAS for rule in "df"])


NAME = "antenna-kit" if "--kit-deck" in sys.argv else "antenna-strict"


def fail(message):
    print(f"{NAME} FAIL {message}")
    sys.exit(1)


def strict_deck(kit_deck, strict):
    lines = kit_deck.read_text().splitlines(keepends=True)
    for name, pattern, replace in EDITS:
        matched = 0
        for index, line in enumerate(lines):
            text, count = re.subn(pattern, replace, line.rstrip("\n"), count=1)
            if count:
                lines[index] = text + line[len(line.rstrip("\n")):]
                matched += 1
        if matched != 1:
            fail(f"the edit '{name}' matches {matched} lines of {kit_deck}, not one; the kit deck has changed")
    strict.write_text("".join(lines))


def run_deck(deck, gds, top, work, threads):
    report = work / "antenna.lyrdb"
    report.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"report={report}",
               "-rd", f"log={work / 'antenna.log'}", "-rd", f"threads={threads}"]
    if top:
        command += ["-rd", f"topcell={top}"]
    # imported here, since the net look-up runs this file in OpenROAD's interpreter
    from klayout_batch import run_klayout
    run_klayout(command, work / "klayout.log", TIME_LIMIT_S, fail)
    if not report.is_file():
        fail(f"klayout wrote no report {report}")
    return report


def read_markers(report, gds, top):
    try:
        import klayout.db  # noqa: F401, binds the shapes of the report's values
        import klayout.rdb as rdb
    except ImportError as error:
        fail(f"cannot import klayout.rdb: {error}")
    database = rdb.ReportDatabase("")
    try:
        database.load(str(report))
    except RuntimeError as error:
        fail(f"cannot read {report}: {error}")
    found = {category.name() for category in database.each_category()}
    missing = [rule for rule in RULES if rule not in found]
    if missing:
        fail(f"{report} lacks the rules {', '.join(missing)}")
    top = top or database.top_cell_name

    # The report names one reference of a cell, with a transformation that is
    # not the placement's, so an item inside a cell is placed from the layout's
    # own hierarchy, at every placement of that cell.
    placements = {}

    def placed(cell_id):
        name = database.cell_by_id(cell_id).name()
        if name == top:
            return [None]
        if not placements:
            placements.update(cell_placements(report.parent, gds, top))
        if not placements.get(name):
            fail(f"cell {name} of {report} has no placement in {top}")
        return placements[name]

    markers = []
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        shapes, values = [], {}
        for value in item.each_value():
            if value.is_float() and value.tag_id:
                values[database.tag_name(value.tag_id)] = value.float()
            elif value.is_polygon():
                shapes.append(value.polygon().bbox())
            elif value.is_box():
                shapes.append(value.box())
            elif value.is_edge_pair():
                shapes.append(value.edge_pair().bbox())
            elif value.is_edge():
                shapes.append(value.edge().bbox())
        if not shapes:
            fail(f"a {rule} item of {report} has no shape")
        box = shapes[0]
        for shape in shapes[1:]:
            box += shape
        for trans in placed(item.cell_id()):
            box_in_top = box if trans is None else box.transformed(trans)
            markers.append({"rule": rule, "box": [box_in_top.left, box_in_top.bottom, box_in_top.right, box_in_top.top],
                            "values": values})
    return markers


def cell_placements(work, gds, top):
    import klayout.db as db
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    options.layer_map = db.LayerMap()
    options.create_other_layers = False
    layout.read(str(gds), options)
    top_cell = layout.cell(top)
    if top_cell is None:
        fail(f"{gds} has no cell {top}")
    found = {}
    instances = db.RecursiveInstanceIterator(layout, top_cell)
    while not instances.at_end():
        name = layout.cell(instances.inst_cell().cell_index()).name
        found.setdefault(name, []).append(instances.dtrans() * instances.inst_dtrans())
        instances.next()
    return found


def judge(marker):
    rule = marker["rule"]
    layer = rule.removeprefix("Ant.b_")
    if layer not in RATIO_TAGS:
        return "fail", None, f"{rule} is not allowed"
    ratio = marker["values"].get(RATIO_TAGS[layer])
    if ratio is None or not math.isfinite(ratio):
        return "fail", None, f"ratio unknown, {RATIO_TAGS[layer]} is not in the report"
    if ratio > LIMIT:
        return "fail", ratio, f"ratio {ratio:.2f} over {LIMIT:.0f}"
    return "standing", ratio, f"ratio {ratio:.2f}, standing between {KIT_LIMIT:.0f} and {LIMIT:.0f}"


# net names
# The marker is one gate. The instance that contains it is found in the
# database, and the gate's input pin is found by tracing the kit cell's own
# layout from gate poly to the labelled Metal1 pin. A macro's or pad's layout is
# not traced, so its nearest signal pin is named instead, with the distance.
def locate(markers, database, work):
    request = work / "markers.json"
    answer = work / "instances.json"
    request.write_text(json.dumps([marker["box"] for marker in markers]))
    answer.unlink(missing_ok=True)
    if not shutil.which("openroad"):
        fail("openroad not found, so the markers cannot be given net names")
    command = ["openroad", "-python", "-no_init", "-no_splash", "-exit", os.path.abspath(__file__),
               "--locate", str(request), str(answer), "--database", str(database)]
    with open(work / "locate.log", "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=1800).returncode
        except subprocess.TimeoutExpired:
            fail(f"the net look-up in {database} ran past 30 minutes")
    if status != 0 or not answer.is_file():
        fail(f"the net look-up in {database} failed; see {work / 'locate.log'}")
    found = json.loads(answer.read_text())
    if len(found) != len(markers):
        fail(f"the net look-up answered for {len(found)} of {len(markers)} markers")

    tracer = GateTracer()
    for marker, instance in zip(markers, found):
        if instance is None:
            marker["net"] = "in no instance of the database"
            continue
        pins = instance["pins"]
        name = tracer.pin(instance["master"], instance["local"])
        pin = next((pin for pin in pins if pin["name"] == name), None)
        if pin:
            marker["net"] = f"gate of {instance['name']}/{pin['name']} (net {pin['net']})"
        elif pins:
            pin = min(pins, key=lambda pin: (not pin["input"], pin["distance"]))
            marker["net"] = (f"in {instance['name']}, nearest pin {pin['name']} (net {pin['net']}) "
                             f"{pin['distance']:.2f} um away")
        else:
            marker["net"] = f"in {instance['name']} ({instance['master']}), which has no signal pin"


class GateTracer:
    def __init__(self):
        import klayout.db as db
        self.db = db
        self.layout = None
        self.cells = {}
        if STDCELL_GDS.is_file():
            self.layout = db.Layout()
            self.layout.read(str(STDCELL_GDS))

    def pin(self, master, point):
        if self.layout is None or not self.layout.has_cell(master):
            return None
        if master not in self.cells:
            db = self.db
            cell = self.layout.cell(master)
            extraction = db.LayoutToNetlist(db.RecursiveShapeIterator(self.layout, cell, []))
            poly = extraction.make_layer(self.layout.layer(5, 0), "poly")
            contact = extraction.make_layer(self.layout.layer(6, 0), "contact")
            metal1 = extraction.make_layer(self.layout.layer(8, 0), "metal1")
            labels = extraction.make_text_layer(self.layout.layer(8, 25), "labels")
            extraction.connect(poly)
            extraction.connect(poly, contact)
            extraction.connect(contact, metal1)
            extraction.connect(metal1, labels)
            extraction.extract_netlist()
            self.cells[master] = (extraction, poly)
        extraction, poly = self.cells[master]
        net = extraction.probe_net(poly, self.db.DPoint(*point))
        return net.name if net is not None and net.name else None


def locate_in_database(request, answer, database):
    # runs in OpenROAD's interpreter, which has odb
    db = odb.dbDatabase.create()
    odb.read_db(db, str(database))
    if db.getChip() is None or db.getChip().getBlock() is None:
        sys.exit(f"cannot read {database}")
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    boxes = json.loads(Path(request).read_text())

    bucket = 20 * units
    grid = {}
    for instance in block.getInsts():
        box = instance.getBBox()
        for column in range(box.xMin() // bucket, box.xMax() // bucket + 1):
            for row in range(box.yMin() // bucket, box.yMax() // bucket + 1):
                grid.setdefault((column, row), []).append(instance)

    found = []
    for left, bottom, right, top in boxes:
        x, y = round((left + right) / 2 * units), round((bottom + top) / 2 * units)
        inside = [instance for instance in grid.get((x // bucket, y // bucket), [])
                  if instance.getBBox().xMin() <= x <= instance.getBBox().xMax()
                  and instance.getBBox().yMin() <= y <= instance.getBBox().yMax()]
        if not inside:
            found.append(None)
            continue
        instance = min(inside, key=lambda instance: instance.getBBox().getDX() * instance.getBBox().getDY())
        transform = instance.getTransform()
        transform.invert()
        local = odb.Point(x, y)
        transform.apply(local)
        pins = []
        for term in instance.getITerms():
            if term.getSigType() in ("POWER", "GROUND") or term.getNet() is None:
                continue
            distance = math.inf
            for _, rect in term.getGeometries():
                dx = max(rect.xMin() - right * units, left * units - rect.xMax(), 0)
                dy = max(rect.yMin() - top * units, bottom * units - rect.yMax(), 0)
                distance = min(distance, math.hypot(dx, dy) / units)
            pins.append({"name": term.getMTerm().getName(), "net": term.getNet().getName(),
                         "input": term.getIoType() in ("INPUT", "INOUT"),
                         "distance": distance if math.isfinite(distance) else 1e9})
        found.append({"name": instance.getName(), "master": instance.getMaster().getName(),
                      "local": [local.x() / units, local.y() / units], "pins": pins})
    Path(answer).write_text(json.dumps(found))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="?", type=Path)
    parser.add_argument("--top", help="top cell (default: the layout's only top cell)")
    parser.add_argument("--work", type=Path, default=ROOT / "build/checks/antenna_strict")
    parser.add_argument("--database", type=Path, help="OpenROAD database of the layout, to name the nets")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--kit-deck", action="store_true",
                        help="run the kit's antenna.drc unchanged instead, for comparison")
    parser.add_argument("--locate", nargs=2, metavar=("MARKERS", "ANSWER"), help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.locate:
        if odb is None:
            sys.exit("--locate runs in OpenROAD's interpreter only")
        locate_in_database(*args.locate, args.database)
        return

    if args.gds is None:
        fail("no GDS given")
    gds = args.gds.resolve()
    if not gds.is_file():
        fail(f"{gds} is missing")
    if args.database and not args.database.is_file():
        fail(f"{args.database} is missing")
    if not shutil.which("klayout"):
        fail("klayout not found")
    kit_deck = DECKS / "antenna.drc"
    if not kit_deck.is_file():
        fail(f"{kit_deck} is missing")

    # the strict deck, made afresh each run from the kit's
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    if args.kit_deck:
        deck = kit_deck
        print(f"deck {kit_deck}, unchanged, for comparison only")
    else:
        deck = work / "strict.drc"
        strict_deck(kit_deck, deck)
        print(f"deck {deck}, the kit's antenna.drc with a diffusion counted from the layer that joins it")
    print(f"layout {gds}{f', top cell {args.top}' if args.top else ''}")

    report = run_deck(deck, gds, args.top, work, args.threads)
    markers = read_markers(report, gds, args.top)
    print(f"report {report}: {len(markers)} markers, each one gate; "
          f"ratios are read from the report's values ({', '.join(RATIO_TAGS.values())})")
    if markers and args.database:
        locate(markers, args.database.resolve(), work)

    # one line per marker, a gate's rules together
    counts = {"fail": 0, "standing": 0}
    markers.sort(key=lambda marker: (marker["box"][0], marker["box"][1], marker["rule"]))
    for marker in markers:
        verdict, ratio, detail = judge(marker)
        counts[verdict] += 1
        left, bottom, right, top = marker["box"]
        where = f", {marker['net']}" if "net" in marker else ""
        print(f"{'FAIL' if verdict == 'fail' else 'standing'} {marker['rule']} at "
              f"({(left + right) / 2:.3f}, {(bottom + top) / 2:.3f}) um: {detail}{where}")

    if counts["fail"]:
        print(f"{NAME} FAIL {counts['fail']} of {len(markers)} markers over {LIMIT:.0f}, "
              f"of unknown ratio or of another rule, {counts['standing']} standing")
        sys.exit(1)
    print(f"{NAME} PASS {len(markers)} markers, all standing at most {LIMIT:.0f}")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"{NAME} FAIL the check crashed: {type(error).__name__}: {error}")
        raise SystemExit(1) from error
