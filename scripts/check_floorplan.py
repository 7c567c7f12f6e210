#!/usr/bin/env python3
"""Holds a placed level and its flow settings to the floorplan and scan targets."""
import argparse
import json
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "floorplan"))
import design_data  # noqa: E402

PLATFORM = Path("/opt/orfs/flow/platforms/asap7")
START_UTILIZATION = (0.52, 0.56)
MACRO_HALO = 2.0
CHAIN_RATIO = 1.05
SIGNAL_LAYERS = {"ght_slice": "M6", "ght_top": "M7"}
PIN_EDGE_TOLERANCE = 0.5
PIN_SHAPE_TOLERANCE = 0.001


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
        elif entry.strip():
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if match:
                components[match.group(1).replace("\\", "")] = (match.group(2), None, None, None)
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if re.search(r"USE\s+(POWER|GROUND)", entry):
            continue
        layer = re.search(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if name and layer and place:
            x, y, orient = int(place.group(2)), int(place.group(3)), place.group(4)
            x1, y1, x2, y2 = (int(value) for value in layer.groups()[1:])
            if orient == "S":
                x1, y1, x2, y2 = -x2, -y2, -x1, -y1
            elif orient != "N":
                raise SystemExit(f"FAIL check_floorplan: pin {name.group(1)} has orientation {orient}, which the check does not read")
            shape = ((x + x1) / units, (y + y1) / units, (x + x2) / units, (y + y2) / units)
            pins[name.group(1).replace("\\", "")] = (layer.group(1), x / units, y / units, shape)
        elif name:
            raise SystemExit(f"FAIL check_floorplan: pin {name.group(1)} has no placed shape in {path}")
    return components, pins


def config_value(config, name):
    match = re.search(r"^export\s+" + name + r"\s*\??=\s*(.+)$", Path(config).read_text(), re.M)
    return match.group(1).strip() if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["ght_slice", "ght_top"])
    parser.add_argument("--build", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--def-file", help="placed DEF, default BUILD/place.def")
    parser.add_argument("settings", nargs="*", help="flow settings that override the configuration, as NAME=VALUE")
    args = parser.parse_intermixed_args()
    overrides = dict(setting.split("=", 1) for setting in args.settings)
    build = Path(args.build).resolve()
    outline = json.loads((build / "outline.json").read_text())
    components, pins = read_def(args.def_file or build / "place.def")
    sizes = design_data.lef_sizes(sorted(PLATFORM.glob("lef/asap7sc7p5t_28_*_1x_220121a.lef"))
                                  + sorted(PLATFORM.glob("lef/fakeregfile_*.lef")))
    failures = []
    width, height = outline["die"][2], outline["die"][3]

    # UTILIZATION
    if args.level == "ght_slice":
        start = outline["utilization"]
        if not START_UTILIZATION[0] <= start <= START_UTILIZATION[1]:
            failures.append(f"starting utilization {start:.3f} outside {START_UTILIZATION}")
        print(f"starting utilization {100 * start:.1f}%")
    macros = {name: entry for name, entry in components.items() if entry[0].startswith("fakeregfile")}
    cells = {name: entry for name, entry in components.items()
             if entry[0] in sizes and not entry[0].startswith("fakeregfile")}
    blocks = {name: entry for name, entry in components.items() if entry[0] == "ght_slice"}
    unplaced = [name for name, entry in components.items() if entry[1] is None]
    if unplaced:
        failures.append(f"{len(unplaced)} unplaced instances, such as {unplaced[0]}")
    core = outline["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum(sizes[entry[0]][0] * sizes[entry[0]][1] for entry in macros.values())
    block_area = len(blocks) * outline.get("slice_size", [0, 0])[0] * outline.get("slice_size", [0, 0])[1]
    cell_area = sum(sizes[entry[0]][0] * sizes[entry[0]][1] for entry in cells.values())
    placed = cell_area / (core_area - macro_area - block_area)
    print(f"placed utilization {100 * placed:.1f}% ({len(cells)} cells, {cell_area:.0f} um2)")

    # KEEP-OUTS
    for name, (master, x, y, orient) in macros.items():
        macro_width, macro_height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            macro_width, macro_height = macro_height, macro_width
        box = (x - MACRO_HALO, y - MACRO_HALO, x + macro_width + MACRO_HALO, y + macro_height + MACRO_HALO)
        if x < core[0] - 1e-6 or y < core[1] - 1e-6 or x + macro_width > core[2] + 1e-6 or y + macro_height > core[3] + 1e-6:
            failures.append(f"macro {name} leaves the core")
        for cell, (cell_master, cx, cy, _) in cells.items():
            if cell_master.startswith("TAPCELL") or cx is None:
                continue
            cell_width, cell_height = sizes[cell_master]
            if cx < box[2] - 1e-6 and cx + cell_width > box[0] + 1e-6 and cy < box[3] - 1e-6 and cy + cell_height > box[1] + 1e-6:
                failures.append(f"cell {cell} inside the halo of {name}")
                break

    # MACRO ORIENTATION
    # Register file pins are on the master's west edge: a macro on the west half must be mirrored.
    if args.level == "ght_slice":
        for name, (master, x, y, orient) in macros.items():
            wanted = "FN" if x + sizes[master][0] / 2 < width / 2 else "N"
            if orient != wanted:
                failures.append(f"macro {name} at x {x:g} is {orient}, pins must face inward ({wanted})")

    # PIN SIDES AND LAYERS
    top_layer = int(SIGNAL_LAYERS[args.level][1:])
    listed = {}
    for line in (Path(__file__).resolve().parent.parent / "floorplan" / "pins" / f"{args.level}.pins").read_text().splitlines():
        if line and not line.startswith("#"):
            name, edge, layer = line.split()
            listed[name] = (edge, layer)
    for name, (layer, x, y, shape) in pins.items():
        if name not in listed:
            failures.append(f"pin {name} is not in the pin list")
            continue
        edge, listed_layer = listed[name]
        wanted_y = 0.0 if edge == "south" else height
        if abs(y - wanted_y) > PIN_EDGE_TOLERANCE or layer != listed_layer:
            failures.append(f"pin {name} at y {y:g} on {layer}, listed {edge} on {listed_layer}")
        # The pin's shape lies wholly inside the die, with its outer edge on the die's edge.
        inside = shape[0] >= -PIN_SHAPE_TOLERANCE and shape[1] >= -PIN_SHAPE_TOLERANCE \
            and shape[2] <= width + PIN_SHAPE_TOLERANCE and shape[3] <= height + PIN_SHAPE_TOLERANCE
        outer = shape[1] if edge == "south" else shape[3]
        if not inside or abs(outer - wanted_y) > PIN_SHAPE_TOLERANCE:
            failures.append(f"pin {name} spans x {shape[0]:g} to {shape[2]:g}, y {shape[1]:g} to {shape[3]:g}, "
                            f"not inside the die with its edge on the {edge} edge")
        if int(layer[1:]) > top_layer:
            failures.append(f"pin {name} on {layer}, above {SIGNAL_LAYERS[args.level]}")
    missing = set(listed) - set(pins)
    if missing:
        failures.append(f"{len(missing)} listed pins not placed, such as {sorted(missing)[0]}")

    # ROUTING LAYERS
    if config_value(args.config, "MAX_ROUTING_LAYER") != SIGNAL_LAYERS[args.level]:
        failures.append(f"MAX_ROUTING_LAYER is {config_value(args.config, 'MAX_ROUTING_LAYER')}, "
                        f"the plan gives {SIGNAL_LAYERS[args.level]}")

    # SCAN CHAINS
    chains = int(overrides.get("SCAN_CHAINS") or config_value(args.config, "SCAN_CHAINS"))
    report = build / "scan_chains.tsv"
    lengths = []
    if report.exists():
        rows = [line.split("\t") for line in report.read_text().splitlines()[1:] if line]
        lengths = [int(row[1]) for row in rows]
        # The top sees the whole design, so its ratio takes in the slices' chains too.
        for other in build.parent.glob("*/scan_chains.tsv") if args.level == "ght_top" else []:
            if other != report:
                lengths += [int(line.split("\t")[1]) for line in other.read_text().splitlines()[1:] if line]
        if len(rows) != chains:
            failures.append(f"{len(rows)} chains stitched, SCAN_CHAINS is {chains}")
        ratio = max(lengths) / min(lengths)
        print(f"chains {min(lengths)} to {max(lengths)} flops, ratio {ratio:.3f}")
        if ratio > CHAIN_RATIO:
            failures.append(f"longest chain {max(lengths)} over {CHAIN_RATIO} times the shortest {min(lengths)}")
    else:
        failures.append("no scan chain report")
    scan_flops = sum(1 for entry in components.values() if entry[0].startswith("SDF"))
    if lengths and scan_flops != sum(int(line.split("\t")[1]) for line in report.read_text().splitlines()[1:] if line):
        failures.append(f"{scan_flops} scan flops placed, the chains hold a different number")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{args.level}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
