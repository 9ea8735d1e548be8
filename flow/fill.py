#!/usr/bin/env python3
import argparse
import time

import klayout.db as db

# layers of the IHP SG13G2 layer table
EDGE_SEAL = (39, 0)
ACTIV_FILLER = (1, 22)
GATPOLY_FILLER = (5, 22)

# an instance whose cell holds any of these is kept clear of active and poly fill
FRONT_END = [(1, 0), (1, 23), (5, 0), (5, 23), (6, 0), (7, 0), (7, 21), (14, 0), (26, 0), (28, 0),
             (31, 0), (32, 0), (44, 0), (46, 21), (9, 0), (41, 0)]

# spacing of the fill to the cells' front-end shapes: the largest of the kit's
# AFil and GFil rules (1.5 um to a PWell block), plus a margin for the cells'
# own outline, which is their real extent
KEEP_OUT = 1.6
SEAL_CLEARANCE = 5.0

# patterns as the kit's own fill script draws them (sg13g2_filler_ActGatP)
ACTIV_BOX = (0.0, 0.0, 3.4, 3.4)
ACTIV_FOOTPRINT = (-0.8, 0.0, 4.2, 3.4)
ACTIV_STEPS = ((5.0, 2.5), (0.0, 5.0))
GATPOLY_BOX = (0.0, 0.0, 5.0, 1.4)
GATPOLY_FOOTPRINT = (0.0, -1.0, 5.0, 2.4)
GATPOLY_STEPS = ((10.0, 0.0), (5.0, 2.5))

# metal fill in the gaps that the kit's filler.py leaves between wires, which
# some 800 um windows need to reach 25% on Metal2 and Metal5 (MFil.h): squares
# of 1.2 um, 0.42 um from drawn metal (MFil.c) and 0.6 um from other fill
METALS = {"Metal2": ((10, 0), (10, 2), (10, 22), (10, 23)),
          "Metal3": ((30, 0), (30, 2), (30, 22), (30, 23)),
          "Metal4": ((50, 0), (50, 2), (50, 22), (50, 23)),
          "Metal5": ((67, 0), (67, 2), (67, 22), (67, 23))}
METAL_BOX = (0.0, 0.0, 1.2, 1.2)
METAL_FOOTPRINT = (-0.3, -0.3, 1.5, 1.5)
METAL_STEPS = ((1.8, 0.0), (0.0, 1.8))
METAL_SPACE = 0.42
FILL_SPACE = 0.6

# memories and the pad ring are never filled inside
NO_METAL_FILL = ("RM_IHPSG13_", "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad_")

TILE = 400.0


def to_dbu(layout, value):
    return round(value / layout.dbu)


def pattern_cell(layout, name, layer, box):
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(*layer)).insert(db.Box(*[to_dbu(layout, value) for value in box]))
    return cell


def metal_gaps(layout, top, inside, hard_blocks, skipped, layers):
    """The area of one metal that is free for fill, tile by tile."""
    drawn, pin, filler, nofill = [layout.layer(*layer) for layer in layers]
    tile = to_dbu(layout, TILE)
    margin = to_dbu(layout, 2.0)
    bounds = inside.bbox()
    free = db.Region()
    for x in range(bounds.left - bounds.left % tile, bounds.right, tile):
        for y in range(bounds.bottom - bounds.bottom % tile, bounds.top, tile):
            box = db.Box(x, y, x + tile, y + tile)
            area = (inside & db.Region(box)) - hard_blocks
            if area.is_empty():
                continue
            search = box.enlarged(margin, margin)
            shapes = {}
            for name, index in (("metal", [drawn, pin]), ("filler", [filler]), ("nofill", [nofill])):
                iterator = db.RecursiveShapeIterator(layout, top, index, search)
                iterator.unselect_cells(skipped)
                shapes[name] = db.Region(iterator)
            area -= shapes["metal"].sized(to_dbu(layout, METAL_SPACE))
            area -= shapes["filler"].sized(to_dbu(layout, FILL_SPACE))
            area -= shapes["nofill"]
            free += area
    return free


def fill(top, region, cell, footprint, steps, layout):
    footprint_box = db.Box(*[to_dbu(layout, value) for value in footprint])
    row = db.Vector(to_dbu(layout, steps[0][0]), to_dbu(layout, steps[0][1]))
    column = db.Vector(to_dbu(layout, steps[1][0]), to_dbu(layout, steps[1][1]))
    bounds = region.bbox()
    tile = to_dbu(layout, TILE)
    count = 0
    # in tiles, with the pattern on one grid from the die origin, so that tiles
    # join without a seam
    for x in range(bounds.left - bounds.left % tile, bounds.right, tile):
        for y in range(bounds.bottom - bounds.bottom % tile, bounds.top, tile):
            part = region & db.Region(db.Box(x, y, x + tile, y + tile))
            if part.is_empty():
                continue
            before = top.child_instances()
            top.fill_region(part, cell.cell_index(), footprint_box, row, column, db.Point(0, 0))
            count += top.child_instances() - before
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    start = time.time()
    layout = db.Layout()
    layout.read(args.source)
    top = layout.top_cell()

    # area inside the seal ring
    seal = db.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL))).merged()
    inside = seal.holes().sized(-to_dbu(layout, SEAL_CLEARANCE))
    if inside.is_empty():
        raise SystemExit(f"fill: no seal ring in {args.source}")

    # keep-outs: the outline of each instance with front-end shapes, but for
    # the seal ring, which is kept clear by the area above
    front_end = [layout.layer(*layer) for layer in FRONT_END]
    edge_seal = layout.layer(*EDGE_SEAL)
    blocked_cells = {cell.cell_index() for cell in layout.each_cell()
                     if any(not cell.bbox(index).empty() for index in front_end)
                     and cell.bbox(edge_seal).empty()}
    keep_out = db.Region()
    instances = 0
    for inst in top.each_inst():
        if inst.cell_index in blocked_cells:
            keep_out.insert(inst.bbox())
            instances += 1
    for index in front_end:
        keep_out.insert(top.shapes(index))
    free = inside - keep_out.merged().sized(to_dbu(layout, KEEP_OUT))
    print(f"fill: {instances} instances kept clear, {free.area() * layout.dbu ** 2 / 1e6:.3f} mm2 free")

    # active and poly fill
    activ = pattern_cell(layout, "binturong_activ_fill", ACTIV_FILLER, ACTIV_BOX)
    gatpoly = pattern_cell(layout, "binturong_gatpoly_fill", GATPOLY_FILLER, GATPOLY_BOX)
    activ_count = fill(top, free, activ, ACTIV_FOOTPRINT, ACTIV_STEPS, layout)
    gatpoly_count = fill(top, free, gatpoly, GATPOLY_FOOTPRINT, GATPOLY_STEPS, layout)
    print(f"fill: {activ_count} active and {gatpoly_count} poly fill instances")

    # metal fill in the gaps
    skipped = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith(NO_METAL_FILL)]
    hard_blocks = db.Region()
    for inst in top.each_inst():
        if inst.cell_index in skipped:
            hard_blocks.insert(inst.bbox())
    hard_blocks = hard_blocks.merged().sized(to_dbu(layout, 1.0))
    for name, layers in METALS.items():
        free = metal_gaps(layout, top, inside, hard_blocks, skipped, layers)
        square = pattern_cell(layout, f"binturong_{name.lower()}_fill", layers[2], METAL_BOX)
        count = fill(top, free, square, METAL_FOOTPRINT, METAL_STEPS, layout)
        print(f"fill: {name}, {free.area() * layout.dbu ** 2 / 1e6:.3f} mm2 free in the gaps, {count} fill instances")

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(args.target, options)
    print(f"fill: {args.target} written in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
