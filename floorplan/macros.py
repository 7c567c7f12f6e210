#!/usr/bin/env python3
"""Macro and block positions, and module regions, for ght_slice and ght_top."""
import argparse
import json
from pathlib import Path

import design_data

PORT_BAND = 12.0          # slice port registers between the south pins and the macro stacks
MACRO_GAP = 4.0           # two 2 um halos between stacked macros
SPINE_PIN_BAND = 14.0     # top port registers between the south pins and the ingress macros
ROW_PAIR = 0.54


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
            rows.append(f"macro {name} {x:.3f} {design_data.snap_up(y, ROW_PAIR):.3f} {orient}")
            y = design_data.snap_up(y, ROW_PAIR) + macro_height + MACRO_GAP
        if y - MACRO_GAP > outline["die"][3]:
            raise SystemExit(f"{side} macro stack does not fit the slice height")
    return rows


def top_macros(outline, netlist, sizes):
    width = outline["die"][2]
    rows = []
    for name, (x, y) in outline["slices"].items():
        rows.append(f"block {name} {x:.3f} {y:.3f} R0")

    # Each link's three ingress macros stand in a row above that link's third of the south edge.
    macros = sorted((name, master) for master, name in design_data.instances(netlist, "ght_top")
                    if master.startswith("fakeregfile"))
    links = {0: [], 1: []}
    for name, master in macros:
        link = 1 if "ingress1" in name or "link1" in name else 0
        links[link].append((name, master))
    for link, members in links.items():
        lower = 0.0 if link == 0 else 2 * width / 3
        step = (width / 3) / max(len(members), 1)
        for index, (name, master) in enumerate(members):
            macro_width, _ = sizes[master]
            x = design_data.snap(lower + (index + 0.5) * step - macro_width / 2, 0.054)
            y = design_data.snap_up(SPINE_PIN_BAND, ROW_PAIR)
            rows.append(f"macro {name} {x:.3f} {y:.3f} R0")
    return rows


def top_regions(outline):
    """Regions as name, box and instance patterns; boxes never overlap, as legalization requires."""
    width, height = outline["die"][2], outline["die"][3]
    spine_top = outline["spine"][3]
    strip = outline["north_strip"]
    port_floor = design_data.snap_up(SPINE_PIN_BAND, ROW_PAIR) + 28.0 + MACRO_GAP
    rows = []

    # Each slice port sits between the ingress macros and its slice, as wide as the slice.
    for index, (name, (x, y)) in enumerate(sorted(outline["slices"].items())):
        slice_width = outline["slice_size"][0]
        rows.append(f"port{index} {x:.3f} {port_floor:.3f} {x + slice_width:.3f} {spine_top:.3f} u_port{index}.*")

    # Link and controller logic is left free below the slice ports: its pins and macros hold it over
    # its own third of the south edge, and a region there would shut out the top's port registers.

    # TAP, APB and BIST logic lies in the north strip, next to its pins.
    rows.append(f"north 0 {strip[1]:.3f} {width:.3f} {height:.3f} u_tap.* u_apb_regs.* u_bist_ctrl.*")
    return rows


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
