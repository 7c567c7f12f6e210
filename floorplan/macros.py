#!/usr/bin/env python3
"""Macro and block positions, and module regions, for ght_slice and ght_top."""
import argparse
import json
from pathlib import Path

import design_data

PORT_BAND = 12.0          # slice port registers between the south pins and the macro stacks
MACRO_GAP = 4.0           # two 2 um halos between stacked macros
SPINE_PIN_BAND = 14.0     # top port registers between the south pins and the ingress macros
INGRESS_EDGE = 14.4       # outer ingress macros from the west and east edges
INGRESS_GAP = 20.0        # between ingress macros: pin halos, hold buffers and rows with their taps
MACRO_GRID = 2.16         # whole row pairs and whole M4 pitches (0.048 um), so that the M4 pins lie on tracks


def slice_macros(outline, sizes):
    width = outline["die"][2]
    macros = sorted(outline["macros"].items())
    deep = [name for name, master in macros if master == "fakeregfile_128x64"]
    shallow = [name for name, master in macros if master == "fakeregfile_64x64"]
    if len(deep) != 1 or len(shallow) != 3:
        raise SystemExit(f"expected three 64x64 and one 128x64 macros, found {macros}")

    # Pins are on each macro's west edge: the west stack is mirrored, so that all pins face inward.
    stacks = {"west": shallow[:2], "east": shallow[2:] + deep}
    rows = []
    for side, names in stacks.items():
        y = PORT_BAND
        for name in names:
            macro_width, macro_height = sizes[outline["macros"][name]]
            x = 0.0 if side == "west" else width - macro_width
            orient = "MY" if side == "west" else "R0"
            rows.append(f"macro {name} {x:.3f} {design_data.snap_up(y, MACRO_GRID):.3f} {orient}")
            y = design_data.snap_up(y, MACRO_GRID) + macro_height + MACRO_GAP
        if y - MACRO_GAP > outline["die"][3]:
            raise SystemExit(f"{side} macro stack does not fit the slice height")
    return rows


def top_macros(outline, netlist, sizes):
    width = outline["die"][2]
    rows = []
    for name, (x, y) in outline["slices"].items():
        rows.append(f"block {name} {x:.3f} {y:.3f} R0")

    # Each link's three ingress macros stand in a row at the outer end of that link's third of the
    # south edge, 20 um apart. They block M2 and M4, so the link buses that cross the spine towards
    # the other ports pass over them on M6 alone; spread over the whole third, they left single
    # tracks of overflow at the edges of the inner macros.
    macros = sorted((name, master) for master, name in design_data.instances(netlist, "ght_top")
                    if master.startswith("fakeregfile"))
    links = {0: [], 1: []}
    for name, master in macros:
        link = 1 if "ingress1" in name or "link1" in name else 0
        links[link].append((name, master))
    y = design_data.snap_up(SPINE_PIN_BAND, MACRO_GRID)
    for link, members in links.items():
        count = len(members)
        for index, (name, master) in enumerate(members):
            macro_width, _ = sizes[master]
            step = macro_width + INGRESS_GAP
            if link == 0:
                x = INGRESS_EDGE + index * step
            else:
                x = width - INGRESS_EDGE - macro_width - (count - 1 - index) * step
            rows.append(f"macro {name} {design_data.snap(x, 0.054):.3f} {y:.3f} R0")
    return rows


def top_regions(outline):
    """Regions as name, box and instance patterns; boxes never overlap, as legalization requires."""
    # No module of the top is held to a region. Legalization keeps other cells out of a region, and
    # the clock and repair buffers join none, so around a region they crowd the nearest free rows.
    # Slice port regions stacked the repeaters of the link buses in the channels between slices, and
    # the north-strip region left the leaf clock buffers of its flops in the channels, 80 ps late.
    # Each module is held by its own pins: the ports under their slices, the link and controller
    # logic over its third of the south edge, TAP, APB and BIST under the north pins.
    return []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["ght_slice", "ght_top"])
    parser.add_argument("--outline", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--output", required=True)
    parser.add_argument("--regions")
    args = parser.parse_args()
    outline = json.loads(Path(args.outline).read_text())
    sizes = design_data.lef_sizes(args.lef)
    if args.level == "ght_slice":
        rows = slice_macros(outline, sizes)
    else:
        rows = top_macros(outline, args.netlist, sizes)
        Path(args.regions).write_text("\n".join(top_regions(outline)) + "\n")
    Path(args.output).write_text("\n".join(rows) + "\n")


if __name__ == "__main__":
    main()
