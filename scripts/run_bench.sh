#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
# shellcheck source=../tools/sim.env
source tools/sim.env
out=${BENCH_OUT:-build/bench}
mkdir -p "$out/logs"

runs=(
  "+test=workload"
  "+test=latency"
  "+test=order_busy_passing"
  "+test=last_free"
  "+test=reserve"
  "+test=stale"
  "+test=reset_core"
  "+test=reset_apb_tap"
  "+test=bist +fault_path=ght_tb.dut.*u_slice0.*u_header.u_mem +fault_macro=6 +fault_address=17 +fault_bit=3 +fault_value=1 +fault_from_ns=15000"
  "+test=cpl_drop"
  "+test=random +seed=1"
  "+test=slot_age"
)
traced="workload latency order_busy_passing last_free reserve stale reset_core reset_apb_tap bist cpl_drop random slot_age"
period_ns=1.111

if [ "${1:-}" != "--no-build" ]; then
  files=(rtl/common/ght_pkg.sv)
  for f in rtl/common/*.sv rtl/macros/*.sv rtl/slice/*.sv rtl/top/*.sv; do
    [ "$f" = rtl/common/ght_pkg.sv ] || files+=("$f")
  done
  files+=(tb/cells/asap7_cells.sv tb/ght_tb.sv)
  # shellcheck disable=SC2086
  $SIM_TWOSTATE $SIM_TWOSTATE_BENCH_THREADS $SIM_TWOSTATE_TOP ght_tb $SIM_TWOSTATE_OUT "$out/obj" \
    $SIM_TWOSTATE_EXE ght_tb "${files[@]}" > "$out/logs/build.log" 2>&1 \
    || { tail -40 "$out/logs/build.log"; echo "build failed"; exit 1; }
else
  shift
fi

[ $# -gt 0 ] && runs=("$@")

failed=0
total=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$out/logs/$name.log"
  test=$(echo "$run" | sed -n 's/.*+test=\([a-z_]*\).*/\1/p')
  extra=""
  case " $traced " in *" $test "*) extra="+trace" ;; esac
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/ght_tb" $run $extra +period_ns=$period_ns > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  verdict=FAIL
  # the simulator's own closing lines follow the bench's verdict
  if [ "$(grep -v "^$SIM_TWOSTATE_CLOSING" "$log" | tail -n 1)" = "BENCH PASS" ] \
     && ! grep -q -e "BENCH FAIL" -e "$SIM_TWOSTATE_ERROR" -e "Assertion failed" "$log"; then
    verdict=PASS
  fi
  if [ -n "$extra" ] && [ $verdict = PASS ]; then
    if ! python3 model/ght_reference.py --check "$log" > "$out/logs/$name.model.log" 2>&1; then
      verdict="FAIL (reference model)"
    fi
    # the check must also notice a damaged copy of the same trace
    if [ "$test" = workload ]; then
      for damage in swap drop retry; do
        if python3 model/ght_reference.py --check "$log" --corrupt $damage > "$out/logs/$name.$damage.log" 2>&1; then
          verdict="FAIL (model missed $damage)"
        fi
      done
    fi
  fi
  figures=$(grep '^FIGURE' "$log" | cut -d' ' -f2- | tr '\n' ' ' || true)
  printf '%-28s %-22s %6.1f s  %s\n' "$name" "$verdict" "$seconds" "$figures"
  [ "$verdict" = PASS ] || { failed=1; grep -m 3 -e "BENCH FAIL" -e "%Error" "$log" || true; }
done
printf 'total run time %.1f s\n' "$total"
exit $failed
