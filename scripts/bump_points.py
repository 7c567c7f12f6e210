#!/usr/bin/env python3
"""Writes the top's supply source points for sign-off's static drop analysis.

VDD and VSS bumps each stand on a 50 um pitch over the die, VSS 25 um east and north of VDD
(architecture, Floorplan). Each bump's 16 um pad feeds every M9 strap of its own net that lies wholly
under it, at four points spread over 12 um of the pad's height. The strap positions are those of the
top's power grid (flow/ght_top/pdn.tcl): 1.5 um straps every 5 um for each net, VDD centred at
4.2 + 5 i um and VSS 2.5 um further.

    python3 scripts/bump_points.py            prints the [power.sources] table
    python3 scripts/bump_points.py --check signoff/ght_top.toml
                                              fails unless the file holds exactly that table
"""

import argparse
import sys

DIE = (335.232, 209.52)
BUMP_PITCH = 50.0
FIRST_BUMP = {"VDD": 23.92, "VSS": 48.92}
PAD = 16.0
STRAP_PITCH = 5.0
STRAP_WIDTH = 1.5
FIRST_STRAP = {"VDD": 4.2, "VSS": 6.7}
POINT_OFFSETS = (-6.0, -2.0, 2.0, 6.0)


def strap_centres(net, low, high):
    """Centres of the net's M9 straps that lie wholly between low and high."""
    centres = []
    centre = FIRST_STRAP[net]
    while centre - STRAP_WIDTH / 2 < high:
        if centre - STRAP_WIDTH / 2 >= low and centre + STRAP_WIDTH / 2 <= high:
            centres.append(round(centre, 3))
        centre += STRAP_PITCH
    return centres


def bump_centres(net, size):
    centres = []
    centre = FIRST_BUMP[net]
    while centre + PAD / 2 <= size:
        centres.append(round(centre, 3))
        centre += BUMP_PITCH
    return centres


def points(net):
    found = []
    for y in bump_centres(net, DIE[1]):
        for x in bump_centres(net, DIE[0]):
            xs = strap_centres(net, x - PAD / 2, x + PAD / 2)
            if not xs:
                raise SystemExit(f"FAIL bump_points: no {net} strap lies under the pad at ({x}, {y})")
            for strap in xs:
                for dy in POINT_OFFSETS:
                    found.append((strap, round(y + dy, 3)))
    return found


def table():
    lines = ["[power.sources]"]
    for net in ("VDD", "VSS"):
        entries = [f'["M9", {x:g}, {y:g}]' for x, y in points(net)]
        lines.append(f"{net} = [")
        for start in range(0, len(entries), 4):
            lines.append("  " + ", ".join(entries[start:start + 4]) + ",")
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--check", metavar="TOML", help="fail unless this file holds the table")
    args = parser.parse_args()
    text = table()
    if not args.check:
        sys.stdout.write(text)
        return 0
    with open(args.check) as handle:
        content = handle.read()
    if text not in content:
        print(f"FAIL bump_points: {args.check} does not hold the table that scripts/bump_points.py writes")
        return 1
    print(f"PASS bump_points: {args.check} holds the supply points of {len(points('VDD'))} VDD and "
          f"{len(points('VSS'))} VSS source points")
    return 0


if __name__ == "__main__":
    sys.exit(main())
