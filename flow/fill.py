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

TILE = 400.0


def to_dbu(layout, value):
    return round(value / layout.dbu)


def pattern_cell(layout, name, layer, box):
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(*layer)).insert(db.Box(*[to_dbu(layout, value) for value in box]))
    return cell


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

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(args.target, options)
    print(f"fill: {args.target} written in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
