#!/usr/bin/env python3
"""Classify each level's hold buffers by the path they sit on, and split each class's hold requirement.

For every hold buffer that the flow inserted (instances named hold<N>), one timing session a level and
corner (scripts/hold_classes.tcl) reports the worst hold path through the buffer's input. Each path is
put in a class by its startpoint and endpoint:

  top:   input port -> top register, slice output -> top register, top register -> top register,
         top register -> slice input, register-file pins, scan paths, other
  slice: input port -> register, register -> register, register -> output port, register-file pins,
         scan paths, other

and its hold requirement, the delay that the data path must have from the launching register's clock
arrival, is split into terms:

  requirement = offset + skew + OCV + uncertainty + library hold + flow margins

  offset       the mean clock latency of the capturing side less that of the launching side, where a path
               crosses between a slice's registers and the top's (0 elsewhere); the slices' registers are
               taken at their clock pin's arrival plus the slice's own mean register latency
  skew         the capture clock's nominal arrival less the launch clock's, less the offset
  OCV          the derates on the clock paths that the two clocks do not share (less the pessimism removed)
  uncertainty  the hold uncertainty of the constraints
  library hold the capturing pin's hold check (for a slice input, less the slice's mean register latency);
               an output port's check has no capture clock path, so its output delay counts as skew there
  flow margins HOLD_SLACK_MARGIN, and FLOW_INPUT_HOLD_MARGIN on the ports that it covers

Nominal clock arrivals are the derated arrivals divided by the derate (0.95 early, 1.05 late, as in the
constraints). The data path's own delay without the hold buffers and the hold buffers' delay on the path
are given beside the requirement, with the slack.

The margins are read from the flow settings of --src, which must be those that built the layouts.

The check fails when a session does not finish, a level has no hold buffers, a report cannot be read,
a buffer is not on the path reported for it, or the derates or margins cannot be read.

Usage: scripts/hold_classes.py [--build DIR] [--src DIR] [--top-level NAME] [--out DIR]
                               [--corners "slow fast"] [--jobs N] [--title TEXT] [--slice-only]
"""

import argparse
import fnmatch
import json
import os
import re
import statistics
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
EARLY, LATE = 0.95, 1.05

TOP_CLASSES = ["input port -> top register", "slice output -> top register", "top register -> top register",
               "top register -> slice input", "register-file pins", "scan paths", "other"]
SLICE_CLASSES = ["input port -> register", "register -> register", "register -> output port",
                 "register-file pins", "scan paths", "other"]
TERMS = ["offset", "skew", "OCV", "uncertainty", "library hold", "flow margins"]


class Failure(Exception):
    pass


def sta_exe():
    """The timing tool named in tools/sta.env, unless STA_EXE is set."""
    if os.environ.get("STA_EXE"):
        return os.environ["STA_EXE"]
    text = (ROOT / "tools/sta.env").read_text()
    match = re.search(r'STA_EXE:=([^}"]+)', text)
    if not match:
        raise Failure("tools/sta.env names no STA_EXE")
    return match.group(1)


def config_value(config, name):
    config = re.sub(r"\\\n", " ", config)
    match = re.search(rf"^export {name}\s*\??=\s*(.+)$", config, re.M)
    return match.group(1).strip() if match else None


def check_derates(sdc):
    """The nominal arrivals assume the constraints' clock-path derates; stop if they differ."""
    text = sdc.read_text()
    for side, value in (("early", EARLY), ("late", LATE)):
        for kind in ("cell_delay", "net_delay"):
            if not re.search(rf"^set_timing_derate -{side} {value:.2f} -{kind}\s*$", text, re.M):
                raise Failure(f"{sdc}: no 'set_timing_derate -{side} {value:.2f} -{kind}' for all cells and nets")


def run_session(level, corner, args, inputs):
    out = args.out / level / corner
    out.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ, HC_CORNER=corner, HC_LEVEL=level, HC_DESIGN="ght_top" if level == args.top_level else level, HC_OUT=str(out),
               HC_LIB_DIR=str(Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"),
               HC_NETLIST=str(inputs["netlist"]), HC_SPEF=str(inputs["spef"]), HC_SDC=str(inputs["sdc"]))
    if level == args.top_level:
        env["HC_SLICE_VIEW"] = str(args.build / "ght_slice/abstract" / f"ght_slice_{corner}.lib")
    with open(out / "session.log", "w") as log:
        code = subprocess.call([sta_exe(), "-exit", "-no_init", "-no_splash", "-threads", "1",
                                str(ROOT / "scripts/hold_classes.tcl")], env=env, stdout=log, stderr=subprocess.STDOUT)
    text = (out / "session.log").read_text()
    if code != 0 or "hold_classes session:" not in text:
        tail = "; ".join(text.splitlines()[-4:])
        raise Failure(f"{level} {corner}: the timing session did not finish (exit {code}: {tail})")
    return out


def read_reports(path):
    """Every path of the concatenated JSON reports, in order."""
    text = path.read_text()
    decoder = json.JSONDecoder()
    found, at = [], 0
    while True:
        while at < len(text) and text[at].isspace():
            at += 1
        if at >= len(text):
            return found
        try:
            block, at = decoder.raw_decode(text, at)
        except json.JSONDecodeError as error:
            raise Failure(f"{path}: unreadable report at character {at}: {error}")
        checks = block.get("checks")
        if not isinstance(checks, list) or len(checks) != 1:
            raise Failure(f"{path}: a report with {0 if not checks else len(checks)} paths, expected one")
        found.append(checks[0])


def owner(pin, cells):
    """Kind of the object behind a startpoint or endpoint pin."""
    if "/" not in pin:
        return "port"
    instance, name = pin.rsplit("/", 1)
    cell = cells.get(instance, "")
    if cell.startswith("ght_slice"):
        return "slice"
    if cell.startswith("fakeregfile"):
        return "regfile"
    if name in ("SI", "SE"):
        return "scan"
    return "register"


def classify(level, top_level, check, cells):
    start, end = check["startpoint"], check["endpoint"]
    start_kind, end_kind = owner(start, cells), owner(end, cells)
    scan_ports = ("scan_in", "scan_en", "scan_out")
    if end_kind == "scan" or any(name.split("/")[-1].startswith(scan_ports) for name in (start, end)):
        return "scan paths"
    if "regfile" in (start_kind, end_kind):
        return "register-file pins"
    if level == top_level:
        table = {("port", "register"): "input port -> top register", ("slice", "register"): "slice output -> top register",
                 ("register", "register"): "top register -> top register",
                 ("register", "slice"): "top register -> slice input"}
    else:
        table = {("port", "register"): "input port -> register", ("register", "register"): "register -> register",
                 ("register", "port"): "register -> output port"}
    return table.get((start_kind, end_kind), "other")


def cell_names(netlist):
    """Instance name to cell name, from the flat netlist."""
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
    for cell, instance in pattern.findall(netlist.read_text()):
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        cells[instance.lstrip("\\")] = cell
    return cells


def terms(check, level, top_level, kind, margins, input_ports, slice_latency, top_mean):
    """Hold requirement of one path split into its terms, in ps."""
    ps = 1e12
    launch = check.get("source_clock_path")
    capture = check.get("target_clock_path")
    if check.get("type") == "output_delay" and launch and capture is None:
        # An output port's check has no capture clock path: its required time stands for the capture.
        capture = [{"arrival": check["required_time"] + check["margin"] - check["crpr"]}]
    if not launch or not capture:
        raise Failure(f"path {check['startpoint']} -> {check['endpoint']} has no propagated clock path")
    launch_early = launch[-1]["arrival"] * ps
    capture_late = capture[-1]["arrival"] * ps
    launch_nominal = launch_early / EARLY
    capture_nominal = capture_late / LATE
    crpr = check["crpr"] * ps
    library_hold = -check["margin"] * ps
    required = check["required_time"] * ps
    uncertainty = required - capture_late - crpr - library_hold
    ocv = (capture_late - capture_nominal) + (launch_nominal - launch_early) + crpr
    offset = 0.0
    start, end = check["startpoint"], check["endpoint"]
    if level == top_level and kind == "slice output -> top register":
        # The launching register lies inside the slice, its own mean latency behind the slice's clock pin.
        launch_nominal += slice_latency
        launch_early += slice_latency * EARLY
        offset = top_mean - (launch[-1]["arrival"] * ps / EARLY + slice_latency)
    elif level == top_level and kind == "top register -> slice input":
        # The slice's hold check counts from its clock pin: its own latency is part of the check.
        capture_nominal += slice_latency
        library_hold -= slice_latency
        offset = (capture[-1]["arrival"] * ps / LATE + slice_latency) - top_mean
    skew = capture_nominal - launch_nominal - offset
    port = start if "/" not in start else None
    covered = port is not None and any(fnmatch.fnmatchcase(port, pattern) for pattern in input_ports)
    flow = margins["hold"] + (margins["input"] if covered else 0.0)
    points = check["source_path"]
    arrival = check["data_arrival_time"] * ps
    buffered = 0.0
    for before, point in zip(points, points[1:]):
        if re.match(r"hold\d+$", point["instance"] if "instance" in point else "") and point["pin"].endswith("/Y"):
            buffered += (point["arrival"] - before["arrival"]) * ps
    data = arrival - launch_early - buffered
    return {"offset": offset, "skew": skew, "OCV": ocv, "uncertainty": uncertainty, "library hold": library_hold,
            "flow margins": flow, "requirement": offset + skew + ocv + uncertainty + library_hold + flow,
            "data": data, "buffer delay": buffered, "slack": check["slack"] * ps}


def level_inputs(args, level):
    build = args.build / level
    inputs = {"netlist": build / "final.v", "spef": build / "final.spef",
              "sdc": args.src / "constraints" / f"{'ght_top' if level == args.top_level else level}.sdc",
              "config": args.src / "flow" / ("ght_top" if level == args.top_level else level) / "config.mk"}
    for name, path in inputs.items():
        if not path.is_file() or path.stat().st_size == 0:
            raise Failure(f"{level}: no {name} at {path}")
    return inputs


def summarize(level, args, inputs, sessions, slice_latency):
    config = inputs["config"].read_text()
    hold = config_value(config, "HOLD_SLACK_MARGIN")
    if hold is None:
        raise Failure(f"{inputs['config']}: no HOLD_SLACK_MARGIN")
    margins = {"hold": float(hold), "input": float(config_value(config, "FLOW_INPUT_HOLD_MARGIN") or 0)}
    ports_text = config_value(config, "FLOW_INPUT_HOLD_PORTS") or ""
    input_ports = ports_text.split() if margins["input"] else []
    cells = cell_names(inputs["netlist"])
    classes = TOP_CLASSES if level == args.top_level else SLICE_CLASSES
    tables = {}
    counts = None
    for corner, out in sessions.items():
        buffers = [line.strip() for line in (out / "buffers.txt").read_text().splitlines() if line.strip()]
        if not buffers:
            raise Failure(f"{level} {corner}: no hold buffers (instances named hold<N>) in {inputs['netlist']}")
        reports = read_reports(out / "paths.json")
        if len(reports) != len(buffers):
            raise Failure(f"{level} {corner}: {len(reports)} path reports for {len(buffers)} hold buffers")
        clocks = (out / "clocks.txt").read_text()
        match = re.search(r"^registers (\S+)", clocks, re.M)
        if not match:
            raise Failure(f"{level} {corner}: no register clock mean in clocks.txt")
        mean = float(match.group(1))
        rows = {name: {"buffers": 0, "paths": {}} for name in classes}
        for buffer, check in zip(buffers, reports):
            if not any(point.get("instance") == buffer for point in check["source_path"]):
                raise Failure(f"{level} {corner}: {buffer} is not on the path reported for it")
            kind = classify(level, args.top_level, check, cells)
            key = (check["startpoint"], check["endpoint"])
            rows[kind]["buffers"] += 1
            if key not in rows[kind]["paths"]:
                rows[kind]["paths"][key] = terms(check, level, args.top_level, kind, margins, input_ports,
                                                 slice_latency.get(corner, 0.0), mean)
        if counts is None:
            counts = {name: rows[name]["buffers"] for name in classes}
        tables[corner] = {"mean": mean, "rows": rows, "total": len(buffers)}
    return tables, margins


def rst_table(header, body):
    lines = [".. csv-table::", "   :header: " + ", ".join(f'"{cell}"' for cell in header), ""]
    for row in body:
        lines.append("   " + ", ".join(f'"{cell}"' for cell in row))
    return "\n".join(lines) + "\n"


def report(args, results):
    text = [args.title, "=" * len(args.title), "",
            f"Generated by ``scripts/hold_classes.py`` from ``{args.build_name}``; do not edit.",
            "Each class gives its hold buffers (counted once, by the path of their worst hold check), its distinct",
            "paths, and the mean of each term of the hold requirement over those paths in ps, with the data path's",
            "delay without hold buffers, the hold buffers' delay on the path and the slack (means; worst slack).",
            ""]
    data = {}
    for level, (tables, margins) in results.items():
        for corner, table in tables.items():
            text += [f"{level}, {corner} corner", "-" * len(f"{level}, {corner} corner"), "",
                     f"{table['total']} hold buffers; mean register clock arrival {table['mean']:.1f} ps; "
                     f"HOLD_SLACK_MARGIN {margins['hold']:g} ps, FLOW_INPUT_HOLD_MARGIN {margins['input']:g} ps.", ""]
            body = []
            for name, row in table["rows"].items():
                paths = list(row["paths"].values())
                if not row["buffers"]:
                    continue
                means = {key: statistics.fmean(item[key] for item in paths) for key in paths[0]}
                body.append([name, row["buffers"], len(paths)] + [f"{means[key]:.1f}" for key in TERMS]
                            + [f"{means['requirement']:.1f}", f"{means['data']:.1f}", f"{means['buffer delay']:.1f}",
                               f"{means['slack']:.1f} ({min(item['slack'] for item in paths):.1f})"])
                data.setdefault(level, {}).setdefault(corner, {})[name] = {"buffers": row["buffers"],
                                                                          "paths": len(paths), **means}
            text.append(rst_table(["class", "buffers", "paths"] + TERMS + ["requirement", "data path", "hold buffers",
                                                                         "slack"], body))
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "hold_classes.rst").write_text("\n".join(text))
    (args.out / "hold_classes.json").write_text(json.dumps(data, indent=1))
    return data


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--build", type=Path, default=ROOT / "build")
    parser.add_argument("--src", type=Path, default=ROOT, help="checkout whose constraints and flow configs apply")
    parser.add_argument("--top-level", default="ght_top", help="build folder of the top (ght_top)")
    parser.add_argument("--out", type=Path, default=ROOT / "build/reports/hold_classes")
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--title", default="Hold buffers by path class")
    parser.add_argument("--slice-only", action="store_true", help="classify the slice alone")
    args = parser.parse_args()
    args.build_name = str(args.build)
    args.build, args.src, args.out = args.build.resolve(), args.src.resolve(), args.out.resolve()
    corners = args.corners.split()
    try:
        levels = ["ght_slice"] if args.slice_only else ["ght_slice", args.top_level]
        inputs = {level: level_inputs(args, level) for level in levels}
        for level in levels:
            check_derates(inputs[level]["sdc"])
        with ThreadPoolExecutor(args.jobs) as pool:
            futures = {(level, corner): pool.submit(run_session, level, corner, args, inputs[level])
                       for level in levels for corner in corners}
            sessions = {key: future.result() for key, future in futures.items()}
        results = {}
        slice_latency = {}
        for corner in corners:
            text = (sessions[("ght_slice", corner)] / "clocks.txt").read_text()
            match = re.search(r"^registers (\S+)", text, re.M)
            if not match:
                raise Failure(f"ght_slice {corner}: no register clock mean")
            slice_latency[corner] = float(match.group(1))
        for level in levels:
            results[level] = summarize(level, args, inputs[level],
                                       {corner: sessions[(level, corner)] for corner in corners}, slice_latency)
        data = report(args, results)
    except Failure as error:
        print(f"FAIL hold_classes: {error}")
        return 1
    for level, corners_data in data.items():
        first = next(iter(corners_data.values()))
        print(f"{level}: " + ", ".join(f"{name} {row['buffers']}" for name, row in first.items()))
    print(f"PASS hold_classes: report {args.out / 'hold_classes.rst'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
