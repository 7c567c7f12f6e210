import gzip
import re
from pathlib import Path

PORT_RE = re.compile(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([\w$]+)\s*;")
INST_RE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def module_text(netlist, top):
    text = Path(netlist).read_text()
    start = re.search(r"^module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        raise SystemExit(f"module {top} not found in {netlist}")
    end = text.find("endmodule", start.start())
    return text[start.start():end]


def ports(netlist, top):
    """Ports in declaration order as (name, direction, msb, lsb); msb is None for a scalar."""
    found = []
    for line in module_text(netlist, top).splitlines():
        match = PORT_RE.match(line)
        if match:
            direction, _, msb, lsb, name = match.groups()
            found.append((name, direction, None if msb is None else int(msb), None if lsb is None else int(lsb)))
    return found


def port_bits(port):
    name, direction, msb, lsb = port
    if msb is None:
        return [name]
    step = 1 if lsb <= msb else -1
    return [f"{name}[{index}]" for index in range(lsb, msb + step, step)]


def instances(netlist, top):
    """Leaf instances as (master, name), names without the Verilog escape."""
    found = []
    for line in module_text(netlist, top).splitlines():
        match = INST_RE.match(line)
        if match and match.group(1) not in KEYWORDS:
            found.append((match.group(1), match.group(2).lstrip("\\")))
    return found


def liberty_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                macro = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and macro:
                sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def snap_up(value, grid):
    steps = int(value / grid)
    if steps * grid < value - 1e-9:
        steps += 1
    return round(steps * grid, 4)
