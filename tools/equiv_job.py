#!/usr/bin/env python3
"""Prepares a netlist for eqcheck and writes the job that proves it against the reference."""
import argparse
import fnmatch
import re
import sys
from pathlib import Path


def strip_netlist(text, top, ports, cells):
    # The removed outputs stay as wires, so that the assigns and pins that name them still read.
    module = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not module:
        sys.exit(f"module {top} not found in the netlist")
    names = [name.strip() for name in module.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) + len(ports) != len(names):
        sys.exit(f"ports {' '.join(ports)} not all found in {top}")
    header = f"module {top} (" + ",\n    ".join(kept) + ");"
    text = text[:module.start()] + header + text[module.end():]
    for port in ports:
        text, count = re.subn(r"^(\s*)output(\s+(\[[^\]]+\]\s+)?" + re.escape(port) + r"\s*;)", r"\1wire\2", text,
                              count=1, flags=re.M)
        if count != 1:
            sys.exit(f"no output declaration for {port}")

    # Physical-only cells carry no function and have no Liberty view.
    lines = []
    dropped = 0
    for line in text.splitlines(keepends=True):
        words = line.split()
        if len(words) >= 2 and words[-1] == "();" and any(fnmatch.fnmatchcase(words[0], cell) for cell in cells):
            dropped += 1
            continue
        lines.append(line)
    return "".join(lines), dropped


def golden_x(findings):
    # An x that the reference keeps must let any value of the netlist pass.
    kinds = {line.split()[0] for line in findings.read_text().splitlines() if line.strip()}
    return "dont_care" if kinds & {"x", "undriven", "full_case", "parallel_case"} else "free"


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="netlist as written by the layout tool")
    parser.add_argument("--folder", required=True, help="real path of the job's working folder")
    parser.add_argument("--reference", default="in/ref.v", help="reference, relative to the folder")
    parser.add_argument("--remove-port", nargs="*", default=[], help="outputs that the reference lacks")
    parser.add_argument("--drop-cells", nargs="*", default=[], help="physical-only cells, as patterns")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--constant", nargs="*", default=[], help="inputs held during the proof, as NAME=VALUE")
    parser.add_argument("--hints", help="folder of the synthesis hints, relative to the folder")
    parser.add_argument("--findings", help="findings of the reference, relative to the folder")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=900, help="wall time in seconds")
    args = parser.parse_args()

    folder = Path(args.folder)
    if folder.resolve() != folder or not folder.is_absolute():
        sys.exit(f"{folder} must be a real absolute path")
    inputs = folder / "in"
    inputs.mkdir(parents=True, exist_ok=True)
    text, dropped = strip_netlist(Path(args.netlist).read_text(), args.top, args.remove_port, args.drop_cells)
    (inputs / "net.v").write_text(text)
    print(f"netlist {args.netlist}: {len(args.remove_port)} ports and {dropped} physical cells taken off")

    boxes = args.reference + ".boxes"
    constants = ", ".join(f"{name}: {value}" for name, value in (item.split("=", 1) for item in args.constant))
    lines = [
        "input_paths:",
        f"  - {quoted([args.reference, boxes])}",
        f"  - {quoted(['in/net.v', boxes])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(str(Path(lib).resolve()) for lib in args.lib)}",
        "mode: replace",
        f"golden_x: {golden_x(folder / args.findings) if args.findings else 'free'}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append(f"constants: {{{constants}}}")
    if args.hints:
        # The hints name the keys that their proof needs in their first lines.
        hints = (folder / args.hints / "hints.lec").read_text().splitlines()
        lines += [match.group(1) for match in (re.match(r"# the job needs (\S+: .+)$", line) for line in hints) if match]
        lines.append(f"hints: {quoted([args.hints])}")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: report.json",
        "log_file: equiv.log",
    ]
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
