#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
# shellcheck source=../tools/sim.env
source tools/sim.env

sizes=(24 40)
min_rate=990
while [ $# -gt 0 ]; do
  case "$1" in
    --sizes) read -r -a sizes <<< "$2"; shift 2 ;;
    --min-rate) min_rate=$2; shift 2 ;;
    *) echo "usage: $0 [--sizes \"24 40\"] [--min-rate 990]"; exit 2 ;;
  esac
done

status=0
summary=()
for size in "${sizes[@]}"; do
  echo "TRACKED_LINES $size"
  out=build/checks/sweep/tracked_lines_$size
  rm -rf "$out" && mkdir -p "$out"

  # PACKAGE COPY
  sed -E "s/(localparam int TRACKED_LINES = )[0-9]+;/\1$size;/" rtl/common/ght_pkg.sv > "$out/ght_pkg.sv"
  if ! grep -q "TRACKED_LINES = $size;" "$out/ght_pkg.sv"; then
    echo "FAIL sweep: could not set TRACKED_LINES in the package copy"; exit 1
  fi

  # BUILD
  files=("$out/ght_pkg.sv")
  for file in rtl/common/*.sv rtl/macros/*.sv rtl/slice/*.sv rtl/top/*.sv; do
    [ "$file" = rtl/common/ght_pkg.sv ] || files+=("$file")
  done
  files+=(tb/cells/asap7_cells.sv tb/ght_tb.sv)
  printf '%s\n' "${files[@]}" > "$out/files.f"
  # shellcheck disable=SC2086
  if ! $SIM_TWOSTATE $SIM_TWOSTATE_THREADS $SIM_TWOSTATE_TOP ght_tb $SIM_TWOSTATE_OUT "$out/obj" \
       $SIM_TWOSTATE_EXE bench $SIM_TWOSTATE_FILES "$out/files.f" > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    echo "FAIL sweep: TRACKED_LINES=$size did not build"
    status=1
    summary+=("$size|-|-|-|-|build failed")
    continue
  fi

  # WORKLOAD
  "$out/obj/bench" +test=workload +period_ns=1.111 > "$out/workload.log" 2>&1 || true
  # the figure is the lowest of the run's windows
  rate=$(sed -nE 's/^FIGURE mem_req_per_kcycle ([0-9]+).*/\1/p' "$out/workload.log" | tail -n 1)
  windows=$(sed -nE 's/^workload: memory requests per 1000 cycles in .* cycles: (.*)/\1/p' "$out/workload.log" \
    | tail -n 1 | tr ' ' ',')
  inorder=$(sed -nE 's/^workload: .* ([0-9]+) in-order retried.*/\1/p' "$out/workload.log" | tail -n 1)
  early=$(sed -nE 's/^workload: .* ([0-9]+) early requests retried.*/\1/p' "$out/workload.log" | tail -n 1)
  grep -E '^(FIGURE|workload:|BENCH)' "$out/workload.log" | sed 's/^/  /' || true

  verdict=PASS
  if [ "$(grep -v "^$SIM_TWOSTATE_CLOSING" "$out/workload.log" | tail -n 1)" != "BENCH PASS" ] \
     || grep -q -e 'BENCH FAIL' -e "$SIM_TWOSTATE_ERROR" "$out/workload.log"; then
    verdict="FAIL (bench)"
  elif [ -z "$rate" ] || [ "$rate" -lt "$min_rate" ]; then
    verdict="FAIL (rate)"
  elif [ "${inorder:-1}" -ne 0 ]; then
    verdict="FAIL (in-order retries)"
  fi
  [ "$verdict" = PASS ] || status=1
  summary+=("$size|${rate:--}|${windows:--}|${early:--}|${inorder:--}|$verdict")
done

printf '%-14s %-20s %-20s %-14s %-16s %s\n' TRACKED_LINES mem_req_per_kcycle windows early_retries in_order_retries \
  verdict
for line in "${summary[@]}"; do
  IFS='|' read -r size rate windows early inorder verdict <<< "$line"
  printf '%-14s %-20s %-20s %-14s %-16s %s\n' "$size" "$rate" "$windows" "$early" "$inorder" "$verdict"
done

if [ $status -eq 0 ]; then
  echo "PASS sweep: workload passes with at least $min_rate memory requests per 1000 cycles in every window at TRACKED_LINES ${sizes[*]}"
else
  echo "FAIL sweep: see build/checks/sweep"
fi
exit $status
