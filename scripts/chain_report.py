#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

SLICES = 4
SLICE_CHAINS = 8
TOP_FIRST_CHAIN = SLICES * SLICE_CHAINS
BALANCE_LIMIT = 1.05

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)


# NETLIST READER
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = {}
        self.assigns = []


def tokens_of(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token


def read_netlist(path, modules):
    tokens = list(tokens_of(Path(path).read_text()))
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise SyntaxError(f"{path}: expected {expected!r}, found {token!r}")
        return token

    def peek():
        return tokens[position]

    def name_of(token):
        return "\\" + token[1:] if token.startswith("\\") else token

    def expression():
        # Bits of a connection, most significant first.
        if peek() == "{":
            take("{")
            bits = []
            while True:
                bits += expression()
                if take() == "}":
                    return bits
        token = take()
        if "'" in token:
            return ["1'b" + token[-1]]
        name = name_of(token)
        if peek() == "[":
            take("[")
            high = int(take())
            if peek() == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            take("]")
            return [f"{name}[{high}]"]
        return [name]

    while position < len(tokens):
        if take() != "module":
            continue
        module = Module(take())
        modules[module.name] = module
        while take() != ";":
            pass
        while True:
            token = take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                width = None
                if peek() == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                    width = (high, low)
                while True:
                    name = name_of(take())
                    if token != "wire":
                        module.ports.append(name)
                        module.direction[name] = token
                        module.width[name] = width
                    if take() == ";":
                        break
            elif token == "assign":
                left = expression()
                take("=")
                right = expression()
                take(";")
                module.assigns += list(zip(left, right))
            else:
                cell = token
                if peek() == "#":
                    depth = 0
                    while True:
                        token = take()
                        depth += token == "("
                        depth -= token == ")"
                        if token == ")" and depth == 0:
                            break
                instance = name_of(take())
                connections = {}
                take("(")
                while peek() != ")":
                    take(".")
                    pin = take()
                    take("(")
                    connections[pin] = expression() if peek() != ")" else []
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances[instance] = (cell, connections)
    return modules


def clean(name):
    return name[1:] if name.startswith("\\") else name


# CONNECTIVITY
class Level:
    """Nets of one flat module, with every scalar and bus bit of a port as a net."""

    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.alias = {}
        for left, right in module.assigns:
            self.alias[self.root(left)] = self.root(right)
        self.driver = {}
        self.loads = defaultdict(list)
        self.pins = {}
        for name, (cell, connections) in module.instances.items():
            pin_bits = {}
            for pin, bits in connections.items():
                bits = [self.root(bit) for bit in bits]
                pin_bits[pin] = bits
                for offset, bit in enumerate(bits):
                    key = (name, pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]")
                    if self.is_output(cell, pin):
                        self.driver[bit] = key
                    else:
                        self.loads[bit].append(key)
            self.pins[name] = pin_bits
        for port in module.ports:
            for bit in self.port_bits(port):
                if module.direction[port] == "input":
                    self.driver[self.root(bit)] = ("", bit)
                else:
                    self.loads[self.root(bit)].append(("", bit))

    def root(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def is_output(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].direction.get(pin) == "output"
        return pin in OUTPUT_PINS or pin.startswith("rdata")

    def port_bits(self, port):
        width = self.module.width[port]
        if width is None:
            return [port]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{port}[{index}]" for index in range(high, low + step, step)]

    def cell(self, instance):
        return self.module.instances[instance][0]

    def net(self, instance, pin):
        bits = self.pins[instance].get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def net_of_bit(self, instance, pin, index):
        bits = self.pins[instance].get(pin, [])
        return bits[len(bits) - 1 - index] if bits else None

    def clock_root(self, instance, pin="CLK"):
        net = self.net(instance, pin)
        for _ in range(64):
            if net is None or net not in self.driver:
                return "none"
            source, source_pin = self.driver[net]
            if source == "":
                return source_pin
            cell = self.cell(source)
            if cell.startswith("ICG"):
                net = self.net(source, "CLK")
            elif re.match(r"(BUF|INV|CKINV|HB)", cell):
                net = self.net(source, "A")
            else:
                return f"{source}/{source_pin}"
        return "none"


def kind(cell):
    if re.match(r"SDF[HL]x", cell):
        return "scan"
    if re.match(r"DFF", cell):
        return "flop"
    if re.match(r"DLLx", cell):
        return "latch"
    if re.match(r"(BUF|HB)", cell):
        return "buffer"
    if re.match(r"(INV|CKINV)", cell):
        return "inverter"
    return "other"


def next_stop(level, net, targets):
    """Follows the scan net forward through buffers and inverters. Returns the scan loads with the
    inversions on the way to each."""
    found = []
    seen = set()
    pending = [(net, 0)]
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in level.loads.get(net, []):
            if instance == "":
                if pin.startswith("scan_out["):
                    found.append(("port", pin, inversions))
                continue
            cell = level.cell(instance)
            role = kind(cell)
            if role == "scan" and pin == "SI":
                found.append(("scan", instance, inversions))
            elif role == "latch" and pin == "D":
                found.append(("latch", instance, inversions))
            elif cell in targets and pin.startswith("scan_in["):
                found.append(("block", (instance, pin), inversions))
            elif role in ("buffer", "inverter") and pin == "A":
                output = level.net(instance, "Y")
                if output is not None:
                    pending.append((output, inversions + (role == "inverter")))
    return found


# CHAIN TRACE
def trace(level, chain, block_cells, problems, label):
    """Steps from scan_in[chain] to its scan_out. Each element is (kind, name, domain, inversions
    before it); a block element stands for a whole chain of a hardened block."""
    elements = []
    net = level.root(f"scan_in[{chain}]")
    visited = set()
    while True:
        stops = next_stop(level, net, block_cells)
        if not stops:
            problems.append(f"{label} chain {chain}: broken after {describe(elements)}")
            return elements, False
        if len(stops) > 1:
            names = ", ".join(str(stop[1]) for stop in stops[:4])
            problems.append(f"{label} chain {chain}: forks after {describe(elements)} into {names}")
            return elements, False
        role, target, inversions = stops[0]
        if role == "port":
            elements.append(("out", target, None, inversions))
            if target != f"scan_out[{chain}]":
                problems.append(f"{label} chain {chain}: ends at {target}")
                return elements, False
            return elements, True
        if target in visited:
            problems.append(f"{label} chain {chain}: loops back to {target}")
            return elements, False
        visited.add(target)
        if role == "block":
            instance, pin = target
            index = int(pin[len("scan_in["):-1])
            elements.append(("block", (instance, index), "clk", inversions))
            net = level.net_of_bit(instance, "scan_out", index)
            continue
        domain = level.clock_root(target)
        elements.append((role, target, domain, inversions))
        if role == "latch":
            net = level.net(target, "Q")
        else:
            net = level.net(target, "QN")
        if net is None:
            problems.append(f"{label} chain {chain}: {clean(target)} has no output net")
            return elements, False


def describe(elements):
    if not elements:
        return "scan_in"
    role, name, _, _ = elements[-1]
    return clean(name) if isinstance(name, str) else f"{name[0]} chain {name[1]}"


def summarize(level_name, level, chains, block_summary, problems):
    """Length, inversion, lockups and crossings of each traced chain."""
    results = {}
    for chain, (elements, complete) in chains.items():
        length = 0
        inverting = 0
        lockups = []
        flops = []
        previous = None
        pending_latch = None
        for role, name, domain, inversions in elements:
            inverting += inversions
            if role == "block":
                summary = block_summary[name[1]]
                length += summary["length"]
                inverting += summary["inversions"]
                previous = ("block", "clk")
                continue
            if role == "out":
                continue
            if role == "latch":
                if previous is not None and domain != previous[1]:
                    problems.append(f"{level_name} chain {chain}: lockup {clean(name)} on {domain}, "
                                    f"the flop ahead on {previous[1]}")
                pending_latch = name
                lockups.append({"name": clean(name), "after": length, "domain": domain})
                continue
            length += 1
            inverting += 1
            flops.append((clean(name), level.cell(name), domain))
            if previous is not None and previous[1] != domain:
                if pending_latch is None:
                    problems.append(f"{level_name} chain {chain}: {previous[1]} to {domain} without a lockup "
                                    f"latch at {clean(name)}")
                else:
                    lockups[-1]["into"] = domain
                    lockups[-1]["before"] = clean(name)
            elif pending_latch is not None:
                problems.append(f"{level_name} chain {chain}: lockup {clean(pending_latch)} within {domain}")
            pending_latch = None
            previous = (name, domain)
        results[chain] = {"length": length, "inversions": inverting % 2, "lockups": lockups, "flops": flops,
                          "complete": complete}
    return results


def unchained(level_name, level, chains, problems, exempt_roots):
    on_chain = set()
    for elements, _ in chains.values():
        on_chain.update(name for role, name, _, _ in elements if role in ("scan", "latch"))
    exempt = 0
    missing = []
    for name, (cell, _) in level.module.instances.items():
        role = kind(cell)
        if role not in ("scan", "flop", "latch") or name in on_chain:
            continue
        if role == "latch" and not clean(name).startswith("scan_lockup"):
            continue
        if level.clock_root(name) in exempt_roots:
            exempt += 1
            continue
        missing.append(f"{clean(name)} ({cell}, {level.clock_root(name)})")
    for entry in missing[:20]:
        problems.append(f"{level_name}: {entry} is on no chain")
    if len(missing) > 20:
        problems.append(f"{level_name}: {len(missing) - 20} more registers on no chain")
    return exempt, len(missing)


def placement(def_path, names):
    """Placed locations in um of the named components, from a DEF."""
    if def_path is None or not Path(def_path).exists():
        return {}
    wanted = set(names)
    found = {}
    units = 1000
    pattern = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if "scan_lockup" not in line:
                continue
            match = pattern.match(line)
            if match and match.group(1) in wanted:
                found[match.group(1)] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return found


# REPORT
def table(headers, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [headers] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of both levels.")
    parser.add_argument("--top", default="build/ght_top/final.v")
    parser.add_argument("--slice", default="build/ght_slice/final.v")
    parser.add_argument("--top-def", default="build/ght_top/final.def")
    parser.add_argument("--slice-def", default="build/ght_slice/final.def")
    parser.add_argument("--output", default="build/reports")
    parser.add_argument("--limit", type=float, default=BALANCE_LIMIT)
    arguments = parser.parse_args()

    modules = {}
    read_netlist(arguments.slice, modules)
    read_netlist(arguments.top, modules)
    if "ght_top" not in modules or "ght_slice" not in modules:
        print("FAIL chain_report: ght_top or ght_slice missing from the netlists")
        return 1
    problems = []

    # SLICE
    slice_level = Level(modules["ght_slice"], modules)
    slice_chains = {chain: trace(slice_level, chain, {}, problems, "ght_slice") for chain in range(SLICE_CHAINS)}
    slice_summary = summarize("ght_slice", slice_level, slice_chains, {}, problems)
    slice_exempt, slice_missing = unchained("ght_slice", slice_level, slice_chains, problems, {"tck"})

    # TOP
    top_level = Level(modules["ght_top"], modules)
    top_ports = len(top_level.port_bits("scan_in"))
    top_chains = {chain: trace(top_level, chain, {"ght_slice"}, problems, "ght_top") for chain in range(top_ports)}
    top_summary = summarize("ght_top", top_level, top_chains, slice_summary, problems)
    top_exempt, top_missing = unchained("ght_top", top_level, top_chains, problems, {"tck"})

    # Each top chain below the top's own must pass through exactly one slice, on the chain of the same number.
    slice_of = {}
    for chain, (elements, _) in top_chains.items():
        blocks = [name for role, name, _, _ in elements if role == "block"]
        own = [name for role, name, _, _ in elements if role in ("scan", "latch")]
        if chain < TOP_FIRST_CHAIN:
            expected = (f"u_slice{chain // SLICE_CHAINS}", chain % SLICE_CHAINS)
            if blocks != [expected] or own:
                problems.append(f"ght_top chain {chain}: runs through {blocks} and {len(own)} top registers, "
                                f"expected {expected[0]} chain {expected[1]} alone")
            slice_of[chain] = blocks[0] if blocks else None
        elif blocks:
            problems.append(f"ght_top chain {chain}: enters {blocks}")

    # Record of the stitch, for comparison
    recorded = {}
    for level_name, netlist in (("ght_slice", arguments.slice), ("ght_top", arguments.top)):
        record = Path(netlist).parent / "scan_chains.tsv"
        if record.exists():
            for line in record.read_text().splitlines()[1:]:
                fields = line.split("\t")
                recorded[(level_name, int(fields[0]))] = int(fields[1])

    # WHOLE DESIGN
    rows = []
    order_lines = ["chain\tposition\tinstance\tcell\tclock"]
    summary_lines = ["chain\tlength\tinverting\tlockups"]
    lengths = []
    lockup_rows = []
    lockup_names = [lockup["name"] for summary in top_summary.values() for lockup in summary["lockups"]]
    top_places = placement(arguments.top_def, lockup_names)
    slice_lockups = [lockup["name"] for summary in slice_summary.values() for lockup in summary["lockups"]]
    slice_places = placement(arguments.slice_def, slice_lockups)
    for chain in sorted(top_summary):
        summary = top_summary[chain]
        lengths.append(summary["length"])
        if chain < TOP_FIRST_CHAIN:
            instance = f"u_slice{chain // SLICE_CHAINS}"
            inner = slice_summary[chain % SLICE_CHAINS]
            flops = [(f"{instance}.{name}", cell, domain) for name, cell, domain in inner["flops"]]
            lockups = [dict(lockup, name=f"{instance}.{lockup['name']}", place=slice_places.get(lockup["name"]))
                       for lockup in inner["lockups"]]
            level_name, inner_chain = "ght_slice", chain % SLICE_CHAINS
        else:
            instance = "top"
            flops = summary["flops"]
            lockups = [dict(lockup, place=top_places.get(lockup["name"])) for lockup in summary["lockups"]]
            level_name, inner_chain = "ght_top", chain
        stitched = recorded.get((level_name, inner_chain))
        if stitched is not None and stitched != len(flops):
            problems.append(f"chain {chain}: {len(flops)} flops traced, {stitched} in the stitch record")
        for position, (name, cell, domain) in enumerate(flops, 1):
            order_lines.append(f"{chain}\t{position}\t{name}\t{cell}\t{domain}")
        summary_lines.append(f"{chain}\t{summary['length']}\t{summary['inversions']}\t{len(lockups)}")
        first = flops[0][0] if flops else ""
        last = flops[-1][0] if flops else ""
        rows.append([str(chain), instance, str(summary["length"]), "yes" if summary["inversions"] else "no",
                     str(len(lockups)), f"``{first}``", f"``{last}``",
                     "complete" if summary["complete"] else "**broken**"])
        for lockup in lockups:
            place = lockup.get("place")
            where = f"({place[0]:.2f}, {place[1]:.2f})" if place else "not in the DEF"
            lockup_rows.append([str(chain), f"``{lockup['name']}``",
                                f"after flop {lockup['after']}, before ``{lockup.get('before', '')}``",
                                f"{lockup['domain']} to {lockup.get('into', '?')}", where])

    longest = max(lengths) if lengths else 0
    shortest = min(lengths) if lengths else 0
    ratio = longest / shortest if shortest else float("inf")
    if ratio > arguments.limit:
        problems.append(f"longest chain {longest} is {ratio:.4f} times the shortest {shortest}, "
                        f"limit {arguments.limit}")

    output = Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)
    (output / "scan_chain_order.tsv").write_text("\n".join(order_lines) + "\n")
    (output / "scan_chain_summary.tsv").write_text("\n".join(summary_lines) + "\n")

    scanned = sum(lengths)
    verdict = "PASS" if not problems else "FAIL"
    lines = ["Scan chains", "===========", "",
             "This report is generated by ``scripts/chain_report.py`` (``make chain-report``) and is not edited by hand.",
             "",
             f"Netlists: ``{arguments.top}`` and ``{arguments.slice}``. The slice chains are counted once for each "
             f"of the {SLICES} instances, so the design has {len(lengths)} chains with {scanned} scan flops. The "
             f"chains run from {shortest} to {longest} flops, a ratio of {ratio:.4f} against the limit of "
             f"{arguments.limit}. A chain inverts when its flops and inverters together invert an odd number "
             f"of times. The full order of every chain, in placement order, is in ``{output / 'scan_chain_order.tsv'}``.", "",
             f"Registers kept off the chains because they are clocked by ``tck``: {top_exempt} at the top, "
             f"{slice_exempt} in each slice. Registers on no chain otherwise: {top_missing + 4 * slice_missing}.",
             "", "Chains", "------", ""]
    lines += table(["Chain", "Instance", "Length", "Inverts", "Lockups", "First", "Last", "State"], rows)
    lines += ["", "Lockup latches", "--------------", ""]
    if lockup_rows:
        lines.append("Each lockup latch is clocked like the flop ahead of it. Locations are the lower left corners "
                     "in um, in the coordinates of the level that holds the latch.")
        lines.append("")
        lines += table(["Chain", "Latch", "Position", "Clocks", "Location"], lockup_rows)
    else:
        lines.append("No chain crosses between clocks.")
    lines += ["", "Result", "------", ""]
    if problems:
        lines += [f"- {problem}" for problem in problems]
    else:
        lines.append("Every chain is complete, every crossing has its lockup latch, and the lengths are balanced.")
    (output / "scan_chains.rst").write_text("\n".join(lines) + "\n")

    for problem in problems:
        print(f"ERROR {problem}")
    print(f"FIGURE chains {len(lengths)} flops {scanned} shortest {shortest} longest {longest} ratio {ratio:.4f}")
    if problems:
        print(f"FAIL chain_report: {len(problems)} problem{'' if len(problems) == 1 else 's'}, see {output / 'scan_chains.rst'}")
        return 1
    print(f"PASS chain_report: {len(lengths)} chains of {shortest} to {longest} flops, report {output / 'scan_chains.rst'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
