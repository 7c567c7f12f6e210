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
    *) echo "usage: $0 [--netlist TOP.v SLICE.v] [--spef TOP.spef SLICE.spef] [--sdc-dir DIR] [--modes LIST]" \
         "[--jobs N] [--name NAME]"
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
# One session for each mode and corner, each on one thread.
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
  for corner in slow fast; do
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
python3 - "$out" "$modes" "$top_netlist" "$slice_netlist" "$top_spef" "$slice_spef" "$sdc_dir" "$report" <<'EOF'
import re
import sys
from pathlib import Path

out = Path(sys.argv[1])
modes = sys.argv[2].split()
inputs = sys.argv[3:7]
sdc_dir = sys.argv[7]
report = Path(sys.argv[8])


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


rows = []
kinds_rows = []
references = set()
boundary_rows = []
problems = []
tdo_rows = []
for mode in modes:
    row = [f"``{mode}``"]
    for corner, check in (("slow", "setup"), ("fast", "hold")):
        prefix = out / f"{mode}_{corner}"
        log = out / f"{mode}_{corner}.log"
        if not Path(f"{prefix}.summary").exists():
            tail = log.read_text().splitlines()[-5:] if log.exists() else []
            problems.append(f"{mode} {corner}: the session did not finish ({'; '.join(tail)})")
            row += ["", "", ""]
            continue
        violators = [item for item in paths(Path(f"{prefix}.violators.rpt").read_text()) if item[0] < 0]
        others = [item for item in violators if item[2] != "port tdo"]
        worst_paths = [item for item in paths(Path(f"{prefix}.worst.rpt").read_text()) if item[2] != "port tdo"]
        worst = min([item[0] for item in others + worst_paths], default=None)
        total = sum(item[0] for item in others)
        row += [f"{worst:.1f}" if worst is not None else "none", f"{total:.1f}", str(len(others))]
        groups = {}
        for item in others:
            groups.setdefault(kind(item[1], item[2]), []).append(item)
        for where, items in sorted(groups.items()):
            slack, start, end, latency = min(items)
            note = f", reference latency {latency:.1f}" if latency is not None else ""
            problems.append(f"{mode} {corner} {check}: {len(items)} paths ({where}), TNS {sum(i[0] for i in items):.1f}, "
                            f"worst {slack:.1f} from {start} to {end}{note}")
            kinds_rows.append([f"``{mode}``", check, where, str(len(items)), f"{sum(i[0] for i in items):.1f}",
                               f"{slack:.1f}", f"``{start}``", f"``{end}``"])
        reference = re.search(r"reference (\S+)", Path(f"{prefix}.summary").read_text())
        if reference:
            references.add(reference.group(1))
        tdo = endpoints(Path(f"{prefix}.tdo_end.rpt").read_text())
        if tdo:
            tdo_rows.append([f"``{mode}``", check, f"{tdo[0][1]:.1f}"])
        crossing = paths(Path(f"{prefix}.boundary.rpt").read_text())
        if crossing:
            slack, start, end, _ = min(crossing)
            boundary_rows.append([f"``{mode}``", check, f"``{start}``", f"``{end}``", f"{slack:.1f}"])
    rows.append(row)

lines = ["Flat timing", "===========", "",
         "The top and the four slices are timed flat, from the netlists and parasitics below, with clocks "
         "propagated. Each mode reads its mode SDC and then the common SDC of the top from "
         f"``{sdc_dir}``, and each corner runs in a session of its own. Setup is taken at SS and hold at FF. "
         "The register files take their typical view at both corners, with the 10% derate of the SDCs. "
         "Slacks are in ps. The ``tdo`` output is left out of the figures below and given on its own.", ""]
lines += [f"- ``{item}``" for item in inputs]
lines += ["", "Slack by mode", "-------------", "",
          ".. list-table::", "   :header-rows: 1", "",
          "   * - Mode", "     - Setup WNS (SS)", "     - Setup TNS (SS)", "     - Setup violators",
          "     - Hold WNS (FF)", "     - Hold TNS (FF)", "     - Hold violators"]
for row in rows:
    lines.append(f"   * - {row[0]}")
    lines += [f"     - {cell}" for cell in row[1:]]
if kinds_rows:
    lines += ["", "Negative slack by kind of path", "------------------------------", "",
              "A port path starts or ends at a port of the top, a boundary path runs between a slice and the "
              "top or another slice, and the others stay within the top or one slice. Port budgets count from "
              "the register nearest the mean clock arrival, which is "
              + ", ".join(f"``{name}``" for name in sorted(references))
              + " when the slices' registers are counted in.", "",
              ".. list-table::", "   :header-rows: 1", "",
              "   * - Mode", "     - Check", "     - Kind", "     - Paths", "     - TNS", "     - Worst",
              "     - Startpoint", "     - Endpoint"]
    for row in kinds_rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
lines += ["", "Worst paths through a slice boundary", "------------------------------------", "",
          ".. list-table::", "   :header-rows: 1", "",
          "   * - Mode", "     - Check", "     - Startpoint", "     - Endpoint", "     - Slack"]
for row in boundary_rows:
    lines.append(f"   * - {row[0]}")
    lines += [f"     - {cell}" for cell in row[1:]]
lines += ["", "The full paths are in ``MODE_CORNER.boundary.rpt`` beside the session logs.", "",
          "The tdo output", "--------------", "",
          "``tdo`` is launched on the falling edge of ``tck`` and has the whole half period outside, so its "
          "setup miss is the listed conflict of the constraints. It does not fail this check.", "",
          ".. list-table::", "   :header-rows: 1", "", "   * - Mode", "     - Check", "     - Slack"]
for row in tdo_rows:
    lines.append(f"   * - {row[0]}")
    lines += [f"     - {cell}" for cell in row[1:]]
lines += ["", "Result", "------", ""]
lines += [f"- {problem}" for problem in problems] or ["No negative slack outside ``tdo`` in any mode."]
report.write_text("\n".join(lines) + "\n")

for row in rows:
    print(f"  {row[0].strip('`'):8} setup wns {row[1]:>8} tns {row[2]:>9} violators {row[3]:>4}   "
          f"hold wns {row[4]:>8} tns {row[5]:>9} violators {row[6]:>4}")
for row in tdo_rows:
    print(f"  tdo {row[0].strip('`')} {row[1]} slack {row[2]}")
for problem in problems:
    print(f"ERROR {problem}")
if problems:
    print(f"FAIL flat_timing: {len(problems)} problem{'' if len(problems) == 1 else 's'}, report {report}")
    sys.exit(1)
print(f"PASS flat_timing: no negative slack outside tdo in {len(rows)} modes, report {report}")
EOF
