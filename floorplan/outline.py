#!/usr/bin/env python3
"""Die and core outlines of ght_slice and ght_top."""
import argparse
import json
import math
import re
from pathlib import Path

import design_data

# PLAN FIGURES
UTILIZATION = 0.54        # scan standard-cell area over the core less the macros
TOP_ASPECT = 1.6          # top width over height
CHANNEL = 8.0             # between neighbouring slices
EDGE_MARGIN = 12.0        # west and east of the outer slices
SPINE = 70.0              # south band between the pins and the slices
NORTH_STRIP = 10.0        # TAP, APB and BIST logic under the north pins
SLICES = 4

# ASAP7 GRID
ROW_HEIGHT = 0.27
SLICE_WIDTH_GRID = 0.432  # whole sites and whole M3 and M5 pitches
SLICE_HEIGHT_GRID = 1.08  # whole row pairs, so that rails keep their order
TOP_CORE_MARGIN = 1.08

# SCAN SWAP
SCAN_TWIN = re.compile(r"^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$")
UNSCANNED = ("u_tap.",)


def scan_cell_area(netlist, top, areas):
    standard = 0.0
    macros = {}
    flops = 0
    scanned = 0
    cells = 0
    for master, name in design_data.instances(netlist, top):
        if master not in areas:
            macros[name] = master
            continue
        cells += 1
        area = areas[master]
        match = SCAN_TWIN.match(master)
        if match:
            flops += 1
            if not name.startswith(UNSCANNED):
                edge, drive, vt = match.groups()
                area = areas[f"SDF{edge}x{drive}_ASAP7_75t_{vt}"]
                scanned += 1
        standard += area
    return {"cells": cells, "flops": flops, "scan_flops": scanned,
            "standard_area": round(standard, 3), "macros": macros}


def slice_outline(args):
    areas = design_data.liberty_areas(args.liberty)
    sizes = design_data.lef_sizes(args.lef)
    netlist = scan_cell_area(args.netlist, "ght_slice", areas)
    macro_area = sum(sizes[master][0] * sizes[master][1] for master in netlist["macros"].values())
    core_area = netlist["standard_area"] / UTILIZATION + macro_area

    # The top fixes the slice's shape: its width follows from four slices, three channels and two
    # margins at 1.6:1, and its height is what the spine and the north strip leave.
    # height = (SLICES * w + gaps) / TOP_ASPECT - SPINE - NORTH_STRIP, and w * height = core_area.
    gaps = (SLICES - 1) * CHANNEL + 2 * EDGE_MARGIN
    a = SLICES / TOP_ASPECT
    b = gaps / TOP_ASPECT - SPINE - NORTH_STRIP
    width = (-b + math.sqrt(b * b + 4 * a * core_area)) / (2 * a)
    width = design_data.snap_up(width, SLICE_WIDTH_GRID)
    height = design_data.snap_up(core_area / width, SLICE_HEIGHT_GRID)
    standard_free = width * height - macro_area
    return {
        "level": "ght_slice",
        "die": [0.0, 0.0, width, height],
        "core": [0.0, 0.0, width, height],
        "cells": netlist["cells"],
        "flops": netlist["flops"],
        "scan_flops": netlist["scan_flops"],
        "standard_area": netlist["standard_area"],
        "macro_area": round(macro_area, 3),
        "macros": netlist["macros"],
        "utilization": round(netlist["standard_area"] / standard_free, 4),
    }


def top_outline(args):
    block = json.loads(Path(args.slice_outline).read_text())
    slice_width = block["die"][2]
    slice_height = block["die"][3]
    width = SLICES * slice_width + (SLICES - 1) * CHANNEL + 2 * EDGE_MARGIN
    width = design_data.snap_up(width, SLICE_WIDTH_GRID)
    height = design_data.snap(width / TOP_ASPECT, SLICE_HEIGHT_GRID)

    # The aspect ratio is a requirement and the spine only an estimate, so rounding comes out of the spine.
    if height - slice_height - NORTH_STRIP < 0.95 * SPINE:
        raise SystemExit(f"spine of {height - slice_height - NORTH_STRIP:.1f} um is too short for the slices")
    core = [TOP_CORE_MARGIN, TOP_CORE_MARGIN, width - TOP_CORE_MARGIN, height - TOP_CORE_MARGIN]

    # Slices sit on whole row pairs, so that their rails line up, and on the slice width grid, so that
    # their pins on M3 and M5 lie on the top's tracks. The row of slices is centred.
    slice_y = core[1] + math.floor((height - NORTH_STRIP - slice_height - core[1]) / (2 * ROW_HEIGHT)) * 2 * ROW_HEIGHT
    step = design_data.snap_up(slice_width + CHANNEL, SLICE_WIDTH_GRID)
    first = design_data.snap((width - (SLICES - 1) * step - slice_width) / 2, SLICE_WIDTH_GRID)
    slices = {}
    for index in range(SLICES):
        slices[f"u_slice{index}"] = [round(first + index * step, 4), round(slice_y, 4)]
    return {
        "level": "ght_top",
        "die": [0.0, 0.0, width, height],
        "core": core,
        "aspect": round(width / height, 4),
        "slice_size": [slice_width, slice_height],
        "slices": slices,
        "spine": [0.0, 0.0, width, round(slice_y, 4)],
        "north_strip": [0.0, round(slice_y + slice_height, 4), width, height],
        "channel": round(slices["u_slice1"][0] - slices["u_slice0"][0] - slice_width, 4),
    }


def write_make_fragment(outline, path):
    die = " ".join(f"{value:g}" for value in outline["die"])
    core = " ".join(f"{value:g}" for value in outline["core"])
    Path(path).write_text(f"export DIE_AREA = {die}\nexport CORE_AREA = {core}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["ght_slice", "ght_top"])
    parser.add_argument("--netlist")
    parser.add_argument("--liberty", nargs="*", default=[])
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--slice-outline")
    parser.add_argument("--json", required=True)
    parser.add_argument("--make", required=True)
    args = parser.parse_args()

    outline = slice_outline(args) if args.level == "ght_slice" else top_outline(args)
    Path(args.json).write_text(json.dumps(outline, indent=2) + "\n")
    write_make_fragment(outline, args.make)
    die = outline["die"]
    print(f"{args.level}: die {die[2]:g} x {die[3]:g} um")
    if args.level == "ght_slice":
        print(f"  {outline['cells']} cells, {outline['flops']} flops, scan area {outline['standard_area']:.0f} um2, "
              f"macros {outline['macro_area']:.0f} um2, utilization {100 * outline['utilization']:.1f}%")


if __name__ == "__main__":
    main()
