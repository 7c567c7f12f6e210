#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
# shellcheck source=../tools/sim.env
source tools/sim.env
# shellcheck source=../tools/sta.env
source tools/sta.env

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
platform=$FLOW_HOME/platforms/asap7
stdcell=$platform/verilog/stdcell

# ARGUMENTS
source_kind=final
top_netlist=""
slice_netlist=""
chains=""
simulator=four_state
bench_args=()

usage() {
  echo "usage: $0 [--final | --placed | --netlist TOP.v SLICE.v] [--chains SUMMARY.tsv] [--two-state]" \
       "[--name NAME] [+PLUSARG...]"
  exit 2
}

name=""
while [ $# -gt 0 ]; do
  case "$1" in
    --final|--placed) source_kind=${1#--}; shift ;;
    --netlist) source_kind=netlist; top_netlist=$2; slice_netlist=$3; shift 3 ;;
    --chains) chains=$2; shift 2 ;;
    --two-state) simulator=two_state; shift ;;
    --name) name=$2; shift 2 ;;
    +*) bench_args+=("$1"); shift ;;
    *) usage ;;
  esac
done

# NETLISTS
# The final netlists are used where both levels have one, and the placed layouts otherwise.
if [ $source_kind = final ]; then
  if [ -s build/ght_top/final.v ] && [ -s build/ght_slice/final.v ]; then
    top_netlist=build/ght_top/final.v
    slice_netlist=build/ght_slice/final.v
  else
    echo "no final netlist for both levels, using the placed layouts"
    source_kind=placed
  fi
fi
out=build/checks2/scan_shift/${name:-${source_kind}_$simulator}
rm -rf "$out"
mkdir -p "$out"

if [ $source_kind = placed ]; then
  for level in ght_top ght_slice; do
    cat > "$out/${level}_place.tcl" <<EOF
foreach lef [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \\
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \\
  $platform/lef/fakeregfile_64x64.lef $platform/lef/fakeregfile_128x64.lef $root/build/ght_slice/abstract/ght_slice.lef] {
  read_lef \$lef
}
read_def $root/build/$level/place.def
write_verilog $root/$out/${level}_place.v
EOF
    $NETLIST_WRITER_EXE -exit -no_init "$out/${level}_place.tcl" > "$out/${level}_place.log" 2>&1 \
      || { tail -20 "$out/${level}_place.log"; echo "FAIL scan_shift: $level placed netlist not written"; exit 1; }
    cp "build/$level/scan_chains.tsv" "$out/" 2>/dev/null || true
  done
  top_netlist=$out/ght_top_place.v
  slice_netlist=$out/ght_slice_place.v
fi
echo "netlists: $top_netlist $slice_netlist"
label="$source_kind netlists"
[ $source_kind = netlist ] && label="$(basename "$top_netlist") with $(basename "$slice_netlist")"

# CHAIN FIGURES
# Lengths and inversions come from the chain report of the same netlists, unless given.
if [ -z "$chains" ]; then
  python3 scripts/chain_report.py --top "$top_netlist" --slice "$slice_netlist" --top-def none --slice-def none \
    --output "$out/chains" > "$out/chain_report.log" 2>&1 || true
  grep -E '^(PASS|FAIL)' "$out/chain_report.log" | sed 's/^/  /'
  chains=$out/chains/scan_chain_summary.tsv
  [ -s "$chains" ] || { echo "FAIL scan_shift: no chain figures"; exit 1; }
fi

# DESIGN FILES
# The kit has behavioural models for RVT cells only, and the LVT and SLVT cells have the same function.
design=()
for netlist in "$top_netlist" "$slice_netlist"; do
  mapped=$out/mapped_$(basename "$(dirname "$netlist")")_$(basename "$netlist")
  sed -E 's/(_ASAP7_75t)_(L|SL)\b/\1_R/g' "$netlist" > "$mapped"
  design+=("$mapped")
done
design+=("$stdcell"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v)
# The kit's table-based flip-flops update in place in the two-state simulator, so our nonblocking
# models of the edge-triggered SEQ cells come first and replace them.
[ $simulator = two_state ] && design+=(tb/cells/asap7_flops_two_state.v)
design+=("$stdcell"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$stdcell"/empty.v rtl/macros/*.sv tb/ght_scan_tb.sv)
printf '%s\n' "${design[@]}" > "$out/files.f"

# BUILD AND RUN
log=$out/run.log
if [ $simulator = two_state ]; then
  mkdir -p "$out/obj"
  # shellcheck disable=SC2086
  $SIM_TWOSTATE $SIM_TWOSTATE_THREADS $SIM_TWOSTATE_NETLIST $SIM_TWOSTATE_TOP ght_scan_tb \
    $SIM_TWOSTATE_OUT "$out/obj" $SIM_TWOSTATE_EXE bench $SIM_TWOSTATE_FILES "$out/files.f" > "$out/build.log" 2>&1 \
    || { tail -30 "$out/build.log"; echo "FAIL scan_shift: bench did not build"; exit 1; }
  # shellcheck disable=SC2086
  "$out/obj/bench" +chains="$root/$chains" "${bench_args[@]}" $SIM_TWOSTATE_NETLIST_RUN > "$log" 2>&1 || true
else
  # shellcheck disable=SC2086
  $SIM_FOURSTATE $SIM_FOURSTATE_NETLIST $SIM_FOURSTATE_FILES "$out/files.f" $SIM_FOURSTATE_TOP ght_scan_tb \
    $SIM_FOURSTATE_SEED 1 +chains="$root/$chains" "${bench_args[@]}" > "$log" 2>&1 || true
fi

grep -E '^(TEST_MODE|ERROR|FIGURE|BENCH)' "$log" | awk '!seen[$0]++' | sed 's/^/  /'
mismatched=$(awk '/^CHAIN/ && $NF != 0 { printf "%s ", $2 }' "$log")
if [ -n "$mismatched" ]; then
  echo "  chains with mismatches: $mismatched"
fi
if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
  echo "PASS scan_shift: $label, $(grep -c '^CHAIN' "$log") chains shift as the chain report says"
  exit 0
fi
echo "FAIL scan_shift: $label ($simulator), log $log"
exit 1
