#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
# shellcheck source=../tools/sta.env
source tools/sta.env

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# ARGUMENTS
modes="func shift capture mbist"
sdc_dir=constraints
jobs=4
name=final
# The flow repairs the hold of core-clock inputs by this margin beyond the constraints.
margin=$(sed -nE 's/^export FLOW_INPUT_HOLD_MARGIN *= *([0-9.]+).*/\1/p' flow/ght_top/config.mk)
top_netlist=""
slice_netlist=""
top_spef=""
slice_spef=""

while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) top_netlist=$2; slice_netlist=$3; shift 3 ;;
    --spef) top_spef=$2; slice_spef=$3; shift 3 ;;
    --sdc-dir) sdc_dir=$2; shift 2 ;;
    --modes) modes=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --name) name=$2; shift 2 ;;
    --margin) margin=$2; shift 2 ;;
    *) echo "usage: $0 [--netlist TOP.v SLICE.v] [--spef TOP.spef SLICE.spef] [--sdc-dir DIR] [--modes LIST]" \
         "[--jobs N] [--name NAME] [--margin PS]"
       exit 2 ;;
  esac
done

# INPUTS
# The routed parasitics stand in where a level has no final ones yet.
pick() {
  for file in "$@"; do
    if [ -s "$file" ]; then
      echo "$file"
      return
    fi
  done
  echo "FAIL flat_timing: none of $* exists" >&2
  exit 1
}
top_netlist=${top_netlist:-$(pick build/ght_top/final.v)}
slice_netlist=${slice_netlist:-$(pick build/ght_slice/final.v)}
top_spef=${top_spef:-$(pick build/ght_top/final.spef build/ght_top/route.spef)}
slice_spef=${slice_spef:-$(pick build/ght_slice/final.spef build/ght_slice/route.spef)}
for file in "$top_netlist" "$slice_netlist" "$top_spef" "$slice_spef"; do
  echo "input $file $(date -r "$file" '+%Y-%m-%d %H:%M')"
done

out=build/checks2/flat_timing/$name
rm -rf "$out"
mkdir -p "$out" build/reports

# SESSIONS
# One session for each mode and corner, each on one thread. Each session judges setup and hold.
run_session() {
  local mode=$1 corner=$2
  FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_OUT=$root/$out FLAT_LIB_DIR=$FLOW_HOME/platforms/asap7/lib/NLDM \
  FLAT_TOP_NETLIST=$root/$top_netlist FLAT_SLICE_NETLIST=$root/$slice_netlist \
  FLAT_TOP_SPEF=$root/$top_spef FLAT_SLICE_SPEF=$root/$slice_spef \
  FLAT_MODE_SDC=$root/$sdc_dir/ght_top_$mode.sdc FLAT_COMMON_SDC=$root/$sdc_dir/ght_top.sdc \
    $STA_EXE -exit -no_init -no_splash -threads 1 scripts/flat_timing.tcl > "$out/${mode}_$corner.log" 2>&1
}

start=$(date +%s)
running=0
for mode in $modes; do
  for corner in slow typical fast; do
    run_session "$mode" "$corner" &
    running=$((running + 1))
    if [ $running -ge "$jobs" ]; then
      wait -n || true
      running=$((running - 1))
    fi
  done
done
wait || true
echo "sessions took $(( $(date +%s) - start )) s"

# REPORT
# The final run writes the shared report, and a named run keeps its report beside its logs.
report=$out/flat_timing.rst
[ "$name" = final ] && report=build/reports/flat_timing.rst
if [ -z "$margin" ]; then
  echo "FAIL flat_timing: no FLOW_INPUT_HOLD_MARGIN in flow/ght_top/config.mk"
  exit 1
fi
python3 - "$out" "$modes" "$top_netlist" "$slice_netlist" "$top_spef" "$slice_spef" "$sdc_dir" "$report" "$margin" <<'EOF'
import re
import sys
from pathlib import Path

out = Path(sys.argv[1])
modes = sys.argv[2].split()
inputs = sys.argv[3:7]
sdc_dir = sys.argv[7]
report = Path(sys.argv[8])
margin = float(sys.argv[9])


def paths(text):
    """Startpoint, endpoint, slack and the reference latency of a port path, for every path in a full report."""
    found = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        if "(input port" in block.split("Endpoint:")[0]:
            start = "port " + start
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        if re.search(r"Endpoint: \S+\s+\(output port", block):
            end = "port " + end
        slack = re.search(r"(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block)
        latency = re.search(r"(-?[\d.]+)\s+-?[\d.]+\s+clock network delay \(propagated\)\s*\n\s+-?[\d.]+\s+-?[\d.]+\s+[v^]? ?"
                            r"(?:input|output) external delay", block)
        if slack:
            found.append((float(slack.group(1)), start, end, float(latency.group(1)) if latency else None))
    return found


def kind(start, end):
    """Where a path runs: from or to a port, within one level, or across a slice boundary."""
    def place(point):
        if point.startswith("port "):
            return "port"
        match = re.match(r"(u_slice\d)/", point)
        return match.group(1) if match else "top"
    start_place, end_place = place(start), place(end)
    if "port" in (start_place, end_place):
        return "port"
    if start_place != end_place:
        return "boundary"
    return "slice" if start_place.startswith("u_slice") else "top"


def endpoints(text):
    """Endpoint and slack of every line of an end report."""
    found = []
    for line in text.splitlines():
        match = re.match(r"^(\S+)(?: \([^)]*\))?\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \((MET|VIOLATED)\)", line)
        if match:
            found.append((match.group(1), float(match.group(2))))
    return found


CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))
CHECKS = ("setup", "hold")
rows = []
kinds_rows = []
references = set()
boundary_rows = []
problems = []
tdo_rows = []
shift_rows = []
for mode in modes:
    for corner, tag in CORNERS:
        log = out / f"{mode}_{corner}.log"
        summary = out / f"{mode}_{corner}.summary"
        if not summary.exists() or not all(Path(f"{out}/{mode}_{corner}_{check}.boundary_end.rpt").exists()
                                           for check in CHECKS):
            tail = log.read_text().splitlines()[-5:] if log.exists() else []
            problems.append(f"{mode} {corner}: the session did not finish ({'; '.join(tail)})")
            rows.append([f"``{mode}``", tag] + ["", "", ""] * 2)
            continue
        row = [f"``{mode}``", tag]
        for check in CHECKS:
            prefix = out / f"{mode}_{corner}_{check}"
            violators = [item for item in paths(Path(f"{prefix}.violators.rpt").read_text()) if item[0] < 0]
            worst_paths = paths(Path(f"{prefix}.worst.rpt").read_text())
            if not worst_paths:
                problems.append(f"{mode} {corner} {check}: no path in the worst-path report")
            worst = min([item[0] for item in violators + worst_paths], default=None)
            total = sum(item[0] for item in violators)
            row += [f"{worst:.1f}" if worst is not None else "none", f"{total:.1f}", str(len(violators))]
            groups = {}
            for item in violators:
                groups.setdefault(kind(item[1], item[2]), []).append(item)
            for where, items in sorted(groups.items()):
                slack, start, end, latency = min(items)
                note = f", reference latency {latency:.1f}" if latency is not None else ""
                problems.append(f"{mode} {corner} {check}: {len(items)} paths ({where}), TNS "
                                f"{sum(i[0] for i in items):.1f}, worst {slack:.1f} from {start} to {end}{note}")
                kinds_rows.append([f"``{mode}``", tag, check, where, str(len(items)),
                                   f"{sum(i[0] for i in items):.1f}", f"{slack:.1f}", f"``{start}``", f"``{end}``"])
            tdo = endpoints(Path(f"{prefix}.tdo_end.rpt").read_text())
            if tdo:
                tdo_rows.append([f"``{mode}``", tag, check, f"{tdo[0][1]:.1f}"])
            else:
                problems.append(f"{mode} {corner} {check}: no tdo path in the report")
            if mode == "shift":
                for source, name in (("scan_en", "``scan_en``"), ("lockup", "lockup latches")):
                    found = paths(Path(f"{prefix}.{source}.rpt").read_text()) \
                        if Path(f"{prefix}.{source}.rpt").exists() else []
                    if not found:
                        problems.append(f"{mode} {corner} {check}: no path from the {name} in shift")
                        continue
                    slack, start, end, _ = min(found)
                    shift_rows.append([name, tag, check, f"``{end}``", f"{slack:.1f}"])
            crossing = paths(Path(f"{prefix}.boundary.rpt").read_text())
            if crossing:
                slack, start, end, _ = min(crossing)
                boundary_rows.append([f"``{mode}``", tag, check, f"``{start}``", f"``{end}``", f"{slack:.1f}"])
        reference = re.search(r"reference (\S+)", summary.read_text())
        if reference:
            references.add(reference.group(1))
        rows.append(row)

# CLOCK BALANCE
# The flat port reference is the mean of every register; the top's own sign-off counts from the mean of
# the top's registers. Where the flat mean comes earlier, input hold at the top loses the difference,
# which the flow's input hold margin must cover.
balance_rows = []
arrival_rows = []
for mode in modes:
    for corner, tag in CORNERS:
        path = out / f"{mode}_{corner}.balance"
        if not path.exists():
            continue
        means = {}
        for line in path.read_text().splitlines():
            clock, group, count, mean = line.split()
            means[(clock, group)] = (int(count), float(mean))
        if not all((clock, "top") in means for clock in ("clk", "pclk", "tck")) or ("clk", "all") not in means \
                or not any(clock == "clk" and group.startswith("u_slice") for clock, group in means):
            problems.append(f"{mode} {corner}: the clock balance lacks a clock, the top's or the slices' registers")
            continue
        top = means[("clk", "top")]
        offset = top[1] - means[("clk", "all")][1]
        slices = [mean for (clock, group), (count, mean) in means.items() if clock == "clk" and group.startswith("u_slice")]
        if offset > margin:
            problems.append(f"{mode} {corner}: the top's registers' mean clock arrival is {offset:.1f} ps after "
                            f"the flat mean, beyond the input hold margin of {margin:g} ps")
        if mode == modes[0]:
            balance_rows.append([tag, f"{top[1]:.1f} ({top[0]})", f"{min(slices):.1f} to {max(slices):.1f}",
                                 f"{means[('clk', 'all')][1]:.1f}", f"{offset:+.1f}", f"{margin:g}"])
            arrival_rows.append([tag] + [f"{means[(clock, 'top')][1]:.1f} ({means[(clock, 'top')][0]})"
                                         for clock in ("clk", "pclk", "tck")])

def table(header, body):
    text = [".. list-table::", "   :header-rows: 1", ""]
    text.append(f"   * - {header[0]}")
    text += [f"     - {cell}" for cell in header[1:]]
    for row in body:
        text.append(f"   * - {row[0]}")
        text += [f"     - {cell}" for cell in row[1:]]
    return text


lines = ["Flat timing", "===========", "",
         "The top and the four slices are timed flat, from the netlists and parasitics below, with clocks "
         "propagated. Each mode reads its mode SDC and then the common SDC of the top from "
         f"``{sdc_dir}``, and each corner runs in a session of its own. Setup and hold are judged at SS, TT "
         "and FF. The register files take their typical view at every corner, with the 10% derate of the "
         "SDCs, so their paths are estimates. Slacks are in ps.", ""]
lines += [f"- ``{item}``" for item in inputs]
lines += ["", "Slack by mode and corner", "------------------------", ""]
lines += table(["Mode", "Corner", "Setup WNS", "Setup TNS", "Setup violators", "Hold WNS", "Hold TNS",
                "Hold violators"], rows)
if kinds_rows:
    lines += ["", "Negative slack by kind of path", "------------------------------", "",
              "A port path starts or ends at a port of the top, a boundary path runs between a slice and the "
              "top or another slice, and the others stay within the top or one slice. Port budgets count from "
              "the register nearest the mean clock arrival, which is "
              + ", ".join(f"``{name}``" for name in sorted(references))
              + " when the slices' registers are counted in.", ""]
    lines += table(["Mode", "Corner", "Check", "Kind", "Paths", "TNS", "Worst", "Startpoint", "Endpoint"],
                   kinds_rows)
lines += ["", "Clock balance", "-------------", "",
          f"Mean arrival of ``clk`` at the registers in ``{modes[0]}`` mode, in ps, midway between early and late. "
          "The offset is the top's mean less the flat mean, from which the flat port budgets count; it may not "
          "exceed the input hold margin of the flow, in every mode.", ""]
lines += table(["Corner", "Top (registers)", "Slices", "All", "Offset", "Limit"], balance_rows)
lines += ["", "Mean arrival at the top's own registers, from which the top's port budgets count, in ps after the "
          "clock pin (registers counted):", ""]
lines += table(["Corner", "``clk``", "``pclk``", "``tck``"], arrival_rows)
lines += ["", "Worst paths through a slice boundary", "------------------------------------", ""]
lines += table(["Mode", "Corner", "Check", "Startpoint", "Endpoint", "Slack"], boundary_rows)
lines += ["", "The full paths are in ``MODE_CORNER_CHECK.boundary.rpt`` beside the session logs.", "",
          "The tdo output", "--------------", "",
          "``tdo`` is launched on the falling edge of ``tck``. It is judged like every other output and "
          "also given here on its own.", ""]
lines += table(["Mode", "Corner", "Check", "Slack"], tdo_rows)
if shift_rows:
    lines += ["", "Scan enable and lockup latches in shift", "---------------------------------------", "",
              "``scan_en`` changes only at the shift period, so ``shift`` times it against its budget, and the "
              "lockup latches between the APB and core chains are timed into their ``clk`` flops there. The "
              "worst path of each:", ""]
    lines += table(["From", "Corner", "Check", "Endpoint", "Slack"], shift_rows)
lines += ["", "Result", "------", ""]
lines += [f"- {problem}" for problem in problems] or ["No negative slack in any mode or corner."]
report.write_text("\n".join(lines) + "\n")

for row in rows:
    print(f"  {row[0].strip('`'):8} {row[1]}  setup wns {row[2]:>8} tns {row[3]:>9} violators {row[4]:>4}   "
          f"hold wns {row[5]:>8} tns {row[6]:>9} violators {row[7]:>4}")
for row in tdo_rows:
    print(f"  tdo {row[0].strip('`')} {row[1]} {row[2]} slack {row[3]}")
for row in shift_rows:
    print(f"  shift from {row[0].strip('`')} {row[1]} {row[2]} slack {row[4]} at {row[3].strip('`')}")
for row in arrival_rows:
    print(f"  top means {row[0]}: clk {row[1]}, pclk {row[2]}, tck {row[3]}")
for row in balance_rows:
    print(f"  clk mean {row[0]}: top {row[1]}, slices {row[2]}, all {row[3]}, offset {row[4]} (limit {row[5]})")
for problem in problems:
    print(f"ERROR {problem}")
if problems:
    print(f"FAIL flat_timing: {len(problems)} problem{'' if len(problems) == 1 else 's'}, report {report}")
    sys.exit(1)
print(f"PASS flat_timing: no negative slack in {len(modes)} modes at SS, TT and FF, tdo included, clock balance "
      f"within {margin:g} ps, report {report}")
EOF
