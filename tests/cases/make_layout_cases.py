#!/usr/bin/env python3
import argparse
import os
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parents[2]
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
STDCELL_GDS = KIT / "libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"

# layers of the kit's layer map (sg13g2.map)
ACTIV, GATPOLY = (1, 0), (5, 0)
METAL1, VIA1, METAL2, VIA2, METAL3 = (8, 0), (19, 0), (10, 0), (29, 0), (30, 0)
METAL1_TEXT = (8, 25)
TOPMETAL2 = (134, 0)

GATE_CELL = "sg13g2_inv_1"
DIODE_CELL = "sg13g2_antennanp"
VIA = 0.19
ENCLOSURE = 0.06
WIRE = 0.3

# ratios of cumulative Metal2 area to gate area, around the kit's Ant.b limit of 200
# and the acceptance limit of 220
OVER = 400.0
STANDING = 210.0


def box(cell, layer, left, bottom, right, top):
    cell.shapes(cell.layout().layer(*layer)).insert(db.DBox(left, bottom, right, top))


def via(cell, layer, x, y):
    box(cell, layer, x - VIA / 2, y - VIA / 2, x + VIA / 2, y + VIA / 2)


def pin_box(layout, name, pin):
    # the Metal1 polygon under the pin's label
    cell = layout.cell(name)
    label = next(text for text in cell.shapes(layout.layer(*METAL1_TEXT)).each()
                 if text.is_text() and text.text.string == pin).text
    metal = db.Region(cell.begin_shapes_rec(layout.layer(*METAL1))).merged()
    found = [polygon for polygon in metal.each() if polygon.inside(label.trans.disp.to_p())]
    if len(found) != 1:
        sys.exit(f"FAIL layout cases: no single Metal1 shape under pin {pin} of {name}")
    return found[0].to_dtype(layout.dbu)


def gate_area(layout, name):
    cell = layout.cell(name)
    poly = db.Region(cell.begin_shapes_rec(layout.layer(*GATPOLY)))
    activ = db.Region(cell.begin_shapes_rec(layout.layer(*ACTIV)))
    return (poly & activ).area() * layout.dbu ** 2


def antenna_case(name, ratio, diode=None):
    # the kit's cells are copied into each case here, and never kept in the repository
    layout = db.Layout()
    layout.read(str(STDCELL_GDS))
    top = layout.create_cell(name)
    gate_cell = layout.cell(GATE_CELL)
    top.insert(db.DCellInstArray(gate_cell.cell_index(), db.DTrans()))

    # the input net is the inverter's two gates, its Metal1 pin and a straight Metal2 wire
    gate = gate_area(layout, GATE_CELL)
    pin = pin_box(layout, GATE_CELL, "A")
    x, y = pin.bbox().center().x, pin.bbox().center().y
    via(top, VIA1, x, y)
    left = x - VIA / 2 - ENCLOSURE

    if diode:
        diode_x = -1.44 if diode == "metal1" else -4.32
        top.insert(db.DCellInstArray(layout.cell(DIODE_CELL).cell_index(), db.DTrans(db.DVector(diode_x, 0))))
        diode_pin = pin_box(layout, DIODE_CELL, "A").bbox().moved(diode_x, 0)
        diode_via = diode_pin.center().x
        via(top, VIA1, diode_via, y)
        if diode == "metal1":
            left = diode_via - VIA / 2 - ENCLOSURE
        else:
            # the diode's own Metal2 stub is joined to the wire only by a Metal3 bridge
            stub_end = diode_via + 1.5
            box(top, METAL2, diode_via - VIA / 2 - ENCLOSURE, y - WIRE / 2, stub_end, y + WIRE / 2)
            via(top, VIA2, stub_end - 0.25, y)
            via(top, VIA2, x + 0.8, y)
            box(top, METAL3, stub_end - 0.25 - VIA / 2 - ENCLOSURE, y - WIRE / 2,
                x + 0.8 + VIA / 2 + ENCLOSURE, y + WIRE / 2)

    length = round((ratio * gate - pin.area()) / WIRE / 0.005) * 0.005
    box(top, METAL2, left, y - WIRE / 2, left + length, y + WIRE / 2)
    achieved = (pin.area() + length * WIRE) / gate
    return layout, top, achieved


def topmetal2_case(name, width, space, run):
    # a 10 um line below, and above it a line of the given width
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(name)
    box(top, TOPMETAL2, 0, 0, run, 10.0)
    box(top, TOPMETAL2, 0, 10.0 + space, run, 10.0 + space + width)
    return layout, top


def write(layout, top, path):
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.select_cell(top.cell_index())
    layout.write(str(path), options)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=ROOT / "build/checks/layout_cases")
    args = parser.parse_args()

    if not STDCELL_GDS.is_file():
        sys.exit(f"FAIL layout cases: {STDCELL_GDS} is missing")
    stdcells = db.Layout()
    stdcells.read(str(STDCELL_GDS))
    for name in (GATE_CELL, DIODE_CELL):
        if not stdcells.has_cell(name):
            sys.exit(f"FAIL layout cases: {STDCELL_GDS} has no {name}")
    args.out.mkdir(parents=True, exist_ok=True)

    # name, ratio, diode joined at, expected verdict of the strict antenna check
    antenna = [("antenna_over", OVER, None, "FAIL"),
               ("antenna_standing", STANDING, None, "PASS"),
               ("antenna_diode_metal1", OVER, "metal1", "PASS"),
               ("antenna_diode_metal3", OVER, "metal3", "FAIL")]
    for name, ratio, diode, verdict in antenna:
        layout, top, achieved = antenna_case(name, ratio, diode)
        write(layout, top, args.out / f"{name}.gds")
        joined = {None: "no diode", "metal1": "diode joined to the wire by Via1 beside the gate",
                  "metal3": "diode joined by a Metal3 bridge only, which the kit's deck passes"}[diode]
        print(f"{name}.gds: {GATE_CELL} input, Metal2 ratio {achieved:.1f}, {joined}, expected {verdict}")

    # name, width, space, parallel run (um), expected verdict of the TM2.bR check
    topmetal2 = [("topmetal2_close", 10.0, 4.0, 100.0, "FAIL"),
                 ("topmetal2_narrow", 3.0, 4.0, 100.0, "FAIL"),
                 ("topmetal2_spaced", 10.0, 5.0, 100.0, "PASS"),
                 ("topmetal2_short", 10.0, 4.0, 40.0, "PASS")]
    for name, width, space, run, verdict in topmetal2:
        layout, top = topmetal2_case(name, width, space, run)
        write(layout, top, args.out / f"{name}.gds")
        print(f"{name}.gds: TopMetal2 lines 10 and {width:g} um wide, {space:g} um apart over {run:g} um, "
              f"expected {verdict}")


if __name__ == "__main__":
    main()
