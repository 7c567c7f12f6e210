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
source_kind=synth
netlists=()
defs=()
fault_macro=17
fault_addr=100
fault_bit=5
fault_value=1
expect_macro=""
expect_addr=""
run_clean=1
simulator=two_state
out=""

while [ $# -gt 0 ]; do
  case "$1" in
    --rtl|--synth|--final|--placed) source_kind=${1#--}; shift ;;
    --netlist) source_kind=netlist; shift
      while [ $# -gt 0 ] && [ "${1#--}" = "$1" ]; do netlists+=("$1"); shift; done ;;
    --def) source_kind=def; shift
      while [ $# -gt 0 ] && [ "${1#--}" = "$1" ]; do defs+=("$1"); shift; done ;;
    --fault) fault_macro=$2; fault_addr=$3; shift 3
      if [ $# -gt 0 ] && [ "${1#--}" = "$1" ]; then fault_bit=$1; shift; fi
      if [ $# -gt 0 ] && [ "${1#--}" = "$1" ]; then fault_value=$1; shift; fi ;;
    --expect-macro) expect_macro=$2; shift 2 ;;
    --expect-addr) expect_addr=$2; shift 2 ;;
    --fault-only) run_clean=0; shift ;;
    --four-state) simulator=four_state; shift ;;
    --out) out=$2; shift 2 ;;
    *) echo "usage: $0 [--rtl | --synth | --final | --placed | --netlist FILE... | --def FILE...]" \
         "[--fault MACRO ADDRESS [BIT [VALUE]]] [--expect-macro N] [--expect-addr N] [--fault-only] [--four-state]" \
         "[--out FOLDER]"
       exit 2 ;;
  esac
done
expect_macro=${expect_macro:-$fault_macro}
expect_addr=${expect_addr:-$fault_addr}

# MACRO NUMBERING
# Macros 0 to 5 are the link ingress memories, 6 + 4k to 9 + 4k those of slice k.
if [ "$fault_macro" -lt 6 ]; then
  link=$((fault_macro / 3))
  fault_path=dut.u_ingress$link.$(echo u_header_ram u_data_low_ram u_data_high_ram | cut -d' ' -f$((fault_macro % 3 + 1))).u_mem
  fault_model=fakeregfile_64x64
elif [ "$fault_macro" -lt 22 ]; then
  slice=$(((fault_macro - 6) / 4))
  case $(((fault_macro - 6) % 4)) in
    0) fault_path=dut.u_slice$slice.u_store.u_header.u_mem; fault_model=fakeregfile_64x64 ;;
    1) fault_path=dut.u_slice$slice.u_store.u_data_low.u_mem; fault_model=fakeregfile_64x64 ;;
    2) fault_path=dut.u_slice$slice.u_store.u_data_high.u_mem; fault_model=fakeregfile_64x64 ;;
    3) fault_path=dut.u_slice$slice.u_pending.u_entries.u_mem; fault_model=fakeregfile_128x64 ;;
  esac
else
  echo "macro $fault_macro does not exist"; exit 2
fi
words=$([ $fault_model = fakeregfile_64x64 ] && echo 64 || echo 128)
if [ "$fault_addr" -ge "$words" ] || [ "$fault_bit" -ge 64 ]; then
  echo "address $fault_addr or bit $fault_bit is outside $fault_model"; exit 2
fi

out=${out:-build/checks/bist/${source_kind}_$simulator}
mkdir -p "$out"

# DESIGN FILES
design=()
case $source_kind in
  rtl)
    design=(rtl/common/ght_pkg.sv)
    for file in rtl/common/*.sv rtl/slice/*.sv rtl/top/*.sv tb/cells/asap7_cells.sv; do
      [ "$file" = rtl/common/ght_pkg.sv ] || design+=("$file")
    done ;;
  synth)
    netlists=(build/ght_top/synth.v) ;;
  final)
    netlists=(build/ght_top/final.v build/ght_slice/final.v) ;;
  placed)
    defs=(build/ght_top/place.def build/ght_slice/place.def) ;;
esac

# A DEF is written back to Verilog by the netlist writer, with the slice abstract standing in for the slice.
if [ ${#defs[@]} -gt 0 ]; then
  netlists=()
  for def in "${defs[@]}"; do
    name=$(basename "$(dirname "$def")")_$(basename "$def" .def)
    cat > "$out/$name.tcl" <<EOF
foreach lef [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeregfile_64x64.lef $platform/lef/fakeregfile_128x64.lef $root/build/ght_slice/abstract/ght_slice.lef] {
  read_lef \$lef
}
read_def $root/$def
write_verilog $root/$out/$name.v
EOF
    $NETLIST_WRITER_EXE -exit -no_init "$out/$name.tcl" > "$out/$name.log" 2>&1 || { tail -20 "$out/$name.log"; exit 1; }
    netlists+=("$out/$name.v")
  done
fi

# The top netlist holds the slice as a black box, so the slice netlist is added where it is missing.
if [ ${#netlists[@]} -gt 0 ]; then
  if ! grep -q '^module ght_slice\b' "${netlists[@]}"; then
    netlists+=(build/ght_slice/synth.v)
  fi
  # The kit ships behavioural models for RVT cells only, and LVT and SLVT cells have the same function.
  for netlist in "${netlists[@]}"; do
    mapped=$out/mapped_$(basename "$(dirname "$netlist")")_$(basename "$netlist")
    sed -E 's/(_ASAP7_75t)_(L|SL)\b/\1_R/g' "$netlist" > "$mapped"
    design+=("$mapped")
  done
  design+=("$stdcell"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v)
  # The two-state simulator updates the kit's table-based flip-flops in place, in an order of its own,
  # so data ran through two stages of the BIST address pipeline on one edge. Our models of every
  # edge-triggered SEQ cell have nonblocking outputs and come first, so they replace those of the SEQ file.
  [ $simulator = two_state ] && design+=(tb/cells/asap7_flops_two_state.v)
  design+=("$stdcell"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$stdcell"/empty.v)
  netlist_build=$SIM_TWOSTATE_NETLIST
  netlist_run=$SIM_TWOSTATE_NETLIST_RUN
  netlist_four_state=$SIM_FOURSTATE_NETLIST
else
  netlist_build=""
  netlist_run=""
  netlist_four_state=""
fi

# FAULTY MACRO MODELS
# Our macro models can answer every read of one word in one instance with one bit stuck, which
# March C- sees as a stuck-at cell. The fault is off unless the run names the instance, so the clean
# run and the faulty run share one build.
models=()
for model in fakeregfile_64x64 fakeregfile_128x64; do
  if [ "$(grep -c 'stuck(' rtl/macros/$model.sv)" -ne 2 ]; then
    echo "FAIL bist_sim: rtl/macros/$model.sv has no planted-fault hook"; exit 1
  fi
  models+=(rtl/macros/$model.sv)
done

# BUILD AND RUN
printf '%s\n' "${design[@]}" "${models[@]}" tb/ght_bist_tap_tb.sv > "$out/files.f"
if [ $simulator = two_state ]; then
  echo "building the $source_kind bench"
  mkdir -p "$out/obj"
  # shellcheck disable=SC2086
  $SIM_TWOSTATE $SIM_TWOSTATE_THREADS $netlist_build $SIM_TWOSTATE_TOP ght_bist_tap_tb \
    $SIM_TWOSTATE_OUT "$out/obj" $SIM_TWOSTATE_EXE bench $SIM_TWOSTATE_FILES "$out/files.f" > "$out/build.log" 2>&1 \
    || { tail -30 "$out/build.log"; echo "FAIL bist_sim: $source_kind bench did not build"; exit 1; }
fi

run_bench() {
  local log=$1; shift
  # shellcheck disable=SC2086
  if [ $simulator = two_state ]; then
    "$out/obj/bench" "$@" $netlist_run > "$log" 2>&1 || true
  else
    $SIM_FOURSTATE $netlist_four_state $SIM_FOURSTATE_FILES "$out/files.f" $SIM_FOURSTATE_TOP ght_bist_tap_tb \
      $SIM_FOURSTATE_SEED 1 "$@" > "$log" 2>&1 || true
  fi
  grep -E '^(IDCODE|BIST_STATUS|FIGURE|ERROR|BENCH)' "$log" | awk '!seen[$0]++' | sed 's/^/  /'
  [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"
}

status=0
if [ $run_clean = 1 ]; then
  echo "clean run on $source_kind ($simulator)"
  if run_bench "$out/clean.log" +period_ns=1.111; then
    echo "PASS bist_sim: $source_kind clean run passes"
  else
    echo "FAIL bist_sim: $source_kind clean run"; status=1
  fi
fi

echo "faulty run on $source_kind ($simulator): macro $fault_macro ($fault_path) address $fault_addr bit $fault_bit stuck at $fault_value"
if run_bench "$out/fault.log" +period_ns=1.111 +fault_path=ght_bist_tap_tb.$fault_path +fault_address="$fault_addr" \
     +fault_bit="$fault_bit" +fault_value="$fault_value" \
     +expect_fail=1 +expect_macro="$expect_macro" +expect_addr="$expect_addr"; then
  echo "PASS bist_sim: $source_kind faulty run reports macro $expect_macro address $expect_addr"
else
  echo "FAIL bist_sim: $source_kind faulty run, expected macro $expect_macro address $expect_addr"; status=1
fi

exit $status
