#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
# shellcheck source=../tools/sim.env
source tools/sim.env

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell

# ARGUMENTS
# A netlist argument selects gate level; --replace swaps one RTL file for another copy.
label=rtl
netlists=()
declare -A replace=()
while [ $# -gt 0 ]; do
  case "$1" in
    --synth) label=synth; netlists=(build/ght_top/synth.v); shift ;;
    --netlist) label=netlist; shift
      while [ $# -gt 0 ] && [ "${1#--}" = "$1" ]; do netlists+=("$1"); shift; done ;;
    --replace) replace[$2]=$3; shift 3 ;;
    *) echo "usage: $0 [--synth | --netlist FILE...] [--replace RTL_FILE COPY]"; exit 2 ;;
  esac
done

out=build/checks/four_state/$label
rm -rf "$out" && mkdir -p "$out"

# DESIGN FILES
files=()
if [ ${#netlists[@]} -eq 0 ]; then
  files=(rtl/common/ght_pkg.sv)
  for file in rtl/common/*.sv rtl/macros/*.sv rtl/slice/*.sv rtl/top/*.sv tb/cells/asap7_cells.sv; do
    [ "$file" = rtl/common/ght_pkg.sv ] || files+=("$file")
  done
  for index in "${!files[@]}"; do
    if [ -n "${replace[${files[$index]}]:-}" ]; then
      echo "using ${replace[${files[$index]}]} in place of ${files[$index]}"
      files[index]=${replace[${files[$index]}]}
    fi
  done
  options=""
else
  if ! grep -q '^module ght_slice\b' "${netlists[@]}"; then
    netlists+=(build/ght_slice/synth.v)
  fi
  # The kit ships behavioural models for RVT cells only, and LVT and SLVT cells have the same function.
  for netlist in "${netlists[@]}"; do
    mapped=$out/mapped_$(basename "$(dirname "$netlist")")_$(basename "$netlist")
    sed -E 's/(_ASAP7_75t)_(L|SL)\b/\1_R/g' "$netlist" > "$mapped"
    files+=("$mapped")
  done
  files+=("$stdcell"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$stdcell"/asap7sc7p5t_SEQ_RVT_TT_220101.v)
  files+=("$stdcell"/empty.v rtl/macros/fakeregfile_64x64.sv rtl/macros/fakeregfile_128x64.sv)
  options=$SIM_FOURSTATE_NETLIST
fi
files+=(tb/ght_reset_tb.sv)
printf '%s\n' "${files[@]}" > "$out/files.f"

# RUN
# shellcheck disable=SC2086
$SIM_FOURSTATE $options $SIM_FOURSTATE_FILES "$out/files.f" $SIM_FOURSTATE_TOP ght_reset_tb \
  $SIM_FOURSTATE_SEED 1 +period_ns=1.111 > "$out/run.log" 2>&1 && sim_status=0 || sim_status=$?

grep -E '^(ERROR|FIGURE|BENCH)' "$out/run.log" | sed 's/^/  /' || true
if [ $sim_status -eq 0 ] && [ "$(grep -E '^BENCH (PASS|FAIL)' "$out/run.log" | tail -n 1)" = "BENCH PASS" ]; then
  echo "PASS four_state: $label control outputs known after three reset cycles, readies low in reset"
else
  grep -q '^BENCH' "$out/run.log" || tail -5 "$out/run.log"
  echo "FAIL four_state: $label (simulator exit $sim_status, log $out/run.log)"
  exit 1
fi
