#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
ASAP7_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
BLOCKS = ("ght_slice",)
VERILOG_KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def def_instances(text):
    """Cell name of every component of a DEF, and the design name."""
    design = re.search(r"^DESIGN\s+(\S+)", text, re.M)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    cells = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M) if section else []
    return (design.group(1) if design else None), cells


def verilog_instances(text):
    """Cell name of every instance of the first module of a flat netlist, and the module name."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"^\s*module\s+(\w+)", text, re.M)
    cells = []
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if match and match.group(1) not in VERILOG_KEYWORDS:
            cells.append(match.group(1))
    return (module.group(1) if module else None), cells


def classify(cells):
    counts = Counter()
    for cell in cells:
        match = ASAP7_CELL.match(cell)
        if PHYSICAL_ONLY.match(cell):
            counts["physical"] += 1
        elif match:
            counts[FLAVOURS[match.group(1)]] += 1
        elif cell in BLOCKS:
            counts["block"] += 1
        else:
            counts["macro"] += 1
    return counts


def logic_cells(counts):
    return sum(counts[flavour] for flavour in FLAVOURS.values())


def share(counts):
    total = logic_cells(counts)
    return 100.0 * counts["SLVT"] / total if total else 0.0


def report(name, counts):
    print(f"{name:<34} {counts['RVT']:>8} {counts['LVT']:>8} {counts['SLVT']:>8} {logic_cells(counts):>8}"
          f" {share(counts):>6.2f}% {counts['physical']:>9} {counts['macro']:>6} {counts['block']:>6}")


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of netlists or DEF files")
    parser.add_argument("files", nargs="+", type=Path, help="flat Verilog netlists or DEF files")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    levels = []
    for path in args.files:
        text = path.read_text()
        is_def = path.suffix.lower() == ".def" or re.search(r"^COMPONENTS\s+\d+", text, re.M)
        name, cells = def_instances(text) if is_def else verilog_instances(text)
        levels.append((path, name, cells))

    print(f"{'file':<34} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'logic':>8} {'SLVT':>7} {'fill/tap':>9} {'macro':>6} {'block':>6}")
    failed = False
    combined = Counter()
    for path, name, cells in levels:
        counts = classify(cells)
        report(str(path)[-34:], counts)
        if logic_cells(counts) == 0:
            print(f"FAIL slvt_share: no standard cells found in {path}")
            failed = True
        failed |= share(counts) > args.limit

        # A block's cells count once for each instance that the other files place.
        copies = sum(Counter(other)[name] for _, other_name, other in levels if other_name != name) or 1
        for key, value in counts.items():
            combined[key] += copies * value

    if len(levels) > 1:
        report("all levels, blocks expanded", combined)
        failed |= share(combined) > args.limit

    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict} slvt_share: SLVT share {share(combined):.2f}% of {logic_cells(combined)} cells, "
          f"limit {args.limit:.0f}% for every level and the whole")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
