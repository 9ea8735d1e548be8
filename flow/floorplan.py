#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys
from pathlib import Path

UTILIZATION = 0.52

# die height fixed at RTL freeze (commit 0d85375), where the first synthesis
# sized the core at the starting utilization; later syntheses keep it
DIE_HEIGHT = 1812.0
ESTIMATED_CELL_AREA = 500_000.0

SEAL_RING = 70.0
BOND_PAD = 70.0
CORE_GAP = 40.0
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78

HALO = 40.0
LANE_CHANNEL = 160.0
COLUMN_CHANNEL = 40.0
STACK_GAP = 3 * ROW_HEIGHT
ARRAY_BAND = 260.0
NORTH_BAND = 80.0
MIN_ARRAY_BAND = 200.0
PAD_REGISTER_SLOT = 24.0

LINE_BUFFER = "RM_IHPSG13_1P_64x64_c2_bm_bist"
VOTE = "RM_IHPSG13_1P_512x64_c2_bm_bist"

PAD_MASTER = {
    "in": "sg13g2_IOPadIn",
    "out16": "sg13g2_IOPadOut16mA",
    "out30": "sg13g2_IOPadOut30mA",
    "vdd": "sg13g2_IOPadVdd",
    "vss": "sg13g2_IOPadVss",
    "iovdd": "sg13g2_IOPadIOVdd",
    "iovss": "sg13g2_IOPadIOVss",
}

# pads that break the kit's DRC (Cnt.b, TV2.b) where they abut, the west or
# south one first in its own R0 frame, which the mirrored north row keeps. A
# filler of the narrowest kind between them clears every pair.
NO_ABUTMENT = {
    ("iovdd", "in"), ("iovdd", "vdd"), ("iovdd", "vss"), ("iovdd", "iovdd"),
    ("iovdd", "iovss"), ("vdd", "vdd"), ("vdd", "iovdd"),
}


def bus(port, width, kind):
    return [(f"{port}[{bit}]", kind) for bit in range(width)]


# north west to east, west and east south to north, south west to east
PADS = {
    "north": bus("ts_data", 20, "in")
    + [("ts_clk", "in"), ("ts_valid", "in"), ("ts_line_start", "in"), ("ts_shot_start", "in")]
    + bus("depth_data", 8, "out30")
    + [("depth_clk", "out30"), ("depth_valid", "out30"), ("depth_frame_start", "out30")]
    + [("north_iovdd_0", "iovdd"), ("north_iovss_0", "iovss"),
       ("north_iovdd_1", "iovdd"), ("north_iovss_1", "iovss")],
    "west": [("west_vdd_0", "vdd"), ("west_vss_0", "vss"),
             ("scan_en", "in"), ("test_mode", "in")]
    + bus("scan_in", 4, "in")
    + [("west_vdd_1", "vdd"), ("west_vss_1", "vss")],
    "east": [("east_vdd_0", "vdd"), ("east_vss_0", "vss"),
             ("ring_clk", "in"), ("ring_in", "in"), ("ring_strobe", "in"), ("ring_out", "out16")]
    + bus("scan_out", 4, "out16")
    + [("east_vdd_1", "vdd"), ("east_vss_1", "vss")],
    "south": [("south_iovdd_0", "iovdd"), ("south_iovss_0", "iovss"),
              ("south_vdd_0", "vdd"), ("south_vss_0", "vss"),
              ("clk_core", "in"), ("rst_n", "in"),
              ("south_vdd_1", "vdd"), ("south_vss_1", "vss"),
              ("south_iovdd_1", "iovdd"), ("south_iovss_1", "iovss")],
}


def lef_sizes(*paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(
                r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def cell_area(report, sizes):
    area = 0.0
    count = 0
    for line in Path(report).read_text().splitlines():
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit():
            continue
        name = fields[2]
        if name.startswith("sg13g2_IOPad") or name not in sizes or name.startswith("RM_"):
            continue
        width, height = sizes[name]
        area += int(fields[0]) * width * height
        count += int(fields[0])
    if count == 0:
        sys.exit(f"floorplan: no standard cells in {report}")
    return area, count


def snap(value, grid, rounding=math.floor):
    return round(rounding(round(value / grid, 6)) * grid, 3)


def pad_ring(sizes):
    pad_width = sizes[PAD_MASTER["in"]][0]
    corner = sizes["sg13g2_Corner"][0]
    filler = min(width for name, (width, _) in sizes.items() if name.startswith("sg13g2_Filler"))
    offset = SEAL_RING + BOND_PAD + corner

    # north row abutted, with a filler where two pads may not touch
    x = offset
    north = []
    fillers = 0
    previous = None
    for name, kind in PADS["north"]:
        if previous and (previous, kind) in NO_ABUTMENT:
            x += filler
            fillers += 1
        north.append((name, kind, x))
        x += sizes[PAD_MASTER[kind]][0]
        previous = kind
    die_width = x + offset
    return north, die_width, fillers, filler, pad_width, offset


def spread(names, start, end, pad_width):
    pitch = (end - start) / len(names)
    return [(name, kind, math.floor(start + index * pitch + (pitch - pad_width) / 2))
            for index, (name, kind) in enumerate(names)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "ihp-sg13g2"))
    parser.add_argument("--synth-report")
    parser.add_argument("--out", required=True)
    parser.add_argument("--die-height", type=float, default=DIE_HEIGHT,
                        help="die height in um, which the core fills; 0 sizes the core from the cell area")
    args = parser.parse_args()

    lef = Path(args.platform) / "lef"
    sizes = lef_sizes(lef / "sg13g2_io.lef", lef / "sg13g2_stdcell.lef",
                      lef / f"{LINE_BUFFER}.lef", lef / f"{VOTE}.lef")
    macro_width, line_buffer_height = sizes[LINE_BUFFER]
    vote_height = sizes[VOTE][1]
    macro_area = 5 * macro_width * line_buffer_height + 6 * macro_width * vote_height

    if args.synth_report and Path(args.synth_report).exists():
        cells, cell_count = cell_area(args.synth_report, sizes)
        cell_source = f"synthesis ({cell_count} cells)"
    else:
        cells, cell_count = ESTIMATED_CELL_AREA, None
        cell_source = "estimate (no synthesis report)"

    # width from the north pads
    north, die_width, fillers, filler, pad_width, pad_offset = pad_ring(sizes)
    core_x0 = snap(pad_offset + CORE_GAP, SITE_WIDTH, math.ceil)
    core_y0 = snap(pad_offset + CORE_GAP, ROW_HEIGHT, math.ceil)
    core_width = snap(die_width - pad_offset - CORE_GAP - core_x0, SITE_WIDTH)

    # height from the starting utilization, or the core that a given die holds
    if args.die_height:
        core_height = snap(args.die_height - pad_offset - CORE_GAP - core_y0, ROW_HEIGHT)
        die_height = math.ceil(args.die_height)
    else:
        core_height = snap((macro_area + cells) / UTILIZATION / core_width, ROW_HEIGHT, math.ceil)
        die_height = math.ceil(core_y0 + core_height + CORE_GAP + pad_offset)
    utilization = (macro_area + cells) / (core_width * core_height)

    # bands from south to north
    fixed = 2 * vote_height + LANE_CHANNEL + STACK_GAP + 2 * line_buffer_height
    free = core_height - fixed
    array_band = snap(free * ARRAY_BAND / (ARRAY_BAND + NORTH_BAND), ROW_HEIGHT)
    north_band = free - array_band
    if array_band < MIN_ARRAY_BAND or north_band < NORTH_BAND:
        sys.exit(f"floorplan: core height {core_height} um leaves an array band of {array_band:.1f} um"
                 f" and a north band of {north_band:.1f} um")

    lower_vote_y = core_y0
    upper_vote_y = lower_vote_y + vote_height + LANE_CHANNEL
    lb0_y = upper_vote_y + vote_height + STACK_GAP
    lb1_y = lb0_y + line_buffer_height + array_band

    columns = [snap(core_x0 + index * (macro_width + COLUMN_CHANNEL), SITE_WIDTH) for index in range(3)]
    core_x1 = core_x0 + core_width
    east_columns = [snap(core_x1 - (2 - index) * macro_width - (1 - index) * COLUMN_CHANNEL, SITE_WIDTH)
                    for index in range(2)]

    # vote lanes 0 to 2 face south from the upper row, 3 to 5 face north
    macros = []
    for index in range(3):
        macros.append({"group": "vote", "index": index, "master": VOTE,
                       "x": columns[index], "y": round(upper_vote_y, 3), "orient": "R0"})
    for index in range(3):
        macros.append({"group": "vote", "index": index + 3, "master": VOTE,
                       "x": columns[index], "y": round(lower_vote_y, 3), "orient": "MX"})
    for index in range(3):
        macros.append({"group": "line_buffer", "index": index, "master": LINE_BUFFER,
                       "x": columns[index], "y": round(lb0_y, 3), "orient": "MX"})
    for index in range(2):
        macros.append({"group": "line_buffer", "index": index + 3, "master": LINE_BUFFER,
                       "x": east_columns[index], "y": round(lb1_y, 3), "orient": "R0"})

    # keep-outs: halos on pin edges, and the gap between the upper vote row and L0
    vote_block_x1 = columns[2] + macro_width
    blockages = []
    for macro in macros:
        height = sizes[macro["master"]][1]
        if macro["orient"] == "R0":
            region = [macro["x"], macro["y"] - HALO, macro["x"] + macro_width, macro["y"]]
        else:
            region = [macro["x"], macro["y"] + height, macro["x"] + macro_width, macro["y"] + height + HALO]
        blockages.append({"kind": "halo", "region": [round(value, 3) for value in region]})
    for column in columns:
        blockages.append({"kind": "gap", "region": [column, round(upper_vote_y + vote_height, 3),
                                                    round(column + macro_width, 3), round(lb0_y, 3)]})

    # the band behind L1 takes no cells but the depth pad registers, which
    # place.tcl puts in slots of the top row under their pads. Logic placed
    # there reaches the array only through the one L1 channel, since no
    # vertical layer crosses the memories.
    core_y1 = round(core_y0 + core_height, 3)
    top_row = round(core_y1 - ROW_HEIGHT, 3)
    blockages.append({"kind": "behind", "region": [east_columns[0], round(lb1_y + line_buffer_height, 3),
                                                   round(core_x1, 3), top_row]})
    slots = sorted(snap(x + pad_width / 2 - PAD_REGISTER_SLOT / 2, SITE_WIDTH)
                   for name, _, x in north if name.startswith("depth_"))
    edge = east_columns[0]
    for slot in slots + [round(core_x1, 3)]:
        blockages.append({"kind": "behind", "region": [edge, top_row, slot, core_y1]})
        edge = round(slot + PAD_REGISTER_SLOT, 3)

    # channels that carry only the crossing buses: soft, so that only their pipeline
    # registers and repair buffers land there
    channels = []
    for index in range(2):
        x0 = round(columns[index] + macro_width, 3)
        x1 = columns[index + 1]
        channels.append({"kind": "lower", "region": [x0, round(lower_vote_y, 3), x1, round(lower_vote_y + vote_height, 3)]})
        channels.append({"kind": "upper", "region": [x0, round(upper_vote_y, 3), x1, round(lb0_y + line_buffer_height, 3)]})

    # pads: clk_core faces the channel between the second and third lower vote macros
    row_start = pad_offset
    row_end_x = die_width - pad_offset
    row_end_y = die_height - pad_offset
    clock_x = math.floor((columns[1] + macro_width + columns[2]) / 2 - pad_width / 2)
    south = PADS["south"]
    clock_index = [name for name, _ in south].index("clk_core")
    pads = {
        "north": north,
        "west": spread(PADS["west"], row_start, row_end_y, pad_width),
        "east": spread(PADS["east"], row_start, row_end_y, pad_width),
        "south": spread(south[:clock_index], row_start, clock_x, pad_width)
        + [("clk_core", "in", clock_x)]
        + spread(south[clock_index + 1:], clock_x + pad_width, row_end_x, pad_width),
    }

    plan = {
        "die": [0, 0, die_width, die_height],
        "core": [core_x0, core_y0, round(core_x1, 3), round(core_y0 + core_height, 3)],
        "utilization": round(utilization, 4),
        "cell_area_um2": round(cells),
        "cell_area_source": cell_source,
        "macro_area_um2": round(macro_area),
        "north_fillers": fillers,
        "filler_width": filler,
        "bands": {"vote_block": [round(lower_vote_y, 3), round(upper_vote_y + vote_height, 3)],
                  "lane_channel": [round(lower_vote_y + vote_height, 3), round(upper_vote_y, 3)],
                  "array_band": [round(lb0_y + line_buffer_height, 3), round(lb1_y, 3)],
                  "north_band": [round(lb1_y + line_buffer_height, 3), round(core_y0 + core_height, 3)],
                  "east_end": [round(vote_block_x1, 3), round(core_x1, 3)]},
        "macros": macros,
        "blockages": blockages,
        "channels": channels,
        "pads": [{"edge": edge, "name": name, "master": PAD_MASTER[kind],
                  "supply": kind in ("vdd", "vss", "iovdd", "iovss"), "location": location}
                 for edge, row in pads.items() for name, kind, location in row],
    }

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "plan.json").write_text(json.dumps(plan, indent=1) + "\n")
    (out / "floorplan.mk").write_text(
        "# generated by flow/floorplan.py\n"
        f"export DIE_AREA = {' '.join(str(value) for value in plan['die'])}\n"
        f"export CORE_AREA = {' '.join(str(value) for value in plan['core'])}\n"
        f"export FLOORPLAN_PLAN = {(out / 'plan.json').resolve()}\n")

    print(f"floorplan: macros {macro_area / 1e6:.3f} mm2, cells {cells / 1e6:.3f} mm2 from {cell_source}")
    print(f"floorplan: die {die_width:.2f} x {die_height:.2f} um, {fillers} north filler(s) of {filler} um")
    print(f"floorplan: core {core_width:.2f} x {core_height:.2f} um = {core_width * core_height / 1e6:.3f} mm2,"
          f" utilization {100 * utilization:.1f}%")
    print(f"floorplan: array band {array_band:.2f} um, north band {north_band:.2f} um")


if __name__ == "__main__":
    main()
