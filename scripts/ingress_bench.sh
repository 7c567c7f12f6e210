#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
# shellcheck source=../tools/sim.env
source tools/sim.env

out=${INGRESS_BENCH_OUT:-build/ingress_bench}
rtl=${INGRESS_BENCH_RTL:-rtl}
rm -rf "$out/logs"
mkdir -p "$out/logs"

# BUILD
files=(
  "$rtl/common/ght_pkg.sv" "$rtl/common/ght_skid.sv" "$rtl/common/ght_clock_gate.sv" "$rtl/common/ght_sram_64x64.sv"
  "$rtl/macros/fakeregfile_64x64.sv" "$rtl/top/ght_link_ingress.sv" "$rtl/top/ght_slice_port.sv"
  tb/cells/asap7_cells.sv tb/ght_ingress_tb.sv
)
# shellcheck disable=SC2086
$SIM_TWOSTATE $SIM_TWOSTATE_BENCH_THREADS $SIM_TWOSTATE_TOP ght_ingress_tb $SIM_TWOSTATE_OUT "$out/obj" \
  $SIM_TWOSTATE_EXE ght_ingress_tb "${files[@]}" > "$out/build.log" 2>&1 \
  || { tail -40 "$out/build.log"; echo "build failed"; exit 1; }

# RUN LIST
# One line a run, with its name and then its plusargs.
{
  # PING-PONG
  # Slices 0 and 1 are ready one cycle apart and link 1 alternates between them without end.
  for start0 in $(seq 0 31); do
    for start1 in 0 1 2 3; do
      echo "pingpong_${start0}_$start1 +slice0=mod:4:0 +slice1=mod:4:1 +link0=010 +link1=*10" \
        "+link0_start=$start0 +link1_start=$start1 +hash_shift=$(( (5 * start0 + start1) % 32 )) +run_cycles=3000"
    done
  done

  # BLOCKED SLICE
  # Slice 1 takes nothing until the streams stop, and link 1 floods slice 0. A fourth request of link 0
  # for slice 1 stops link 0 until then, because two requests for one slice never trade places.
  for stream in '1*0' '11*0' '111*0' '10*0' '1010*0' '10101*0' '*10'; do
    for phase in 0 1 2 3; do
      for start0 in 0 1 2 3; do
        echo "blocked_${stream//\*/s}_${phase}_$start0 +slice0=mod:4:$phase +slice1=never +link0=$stream" \
          "+link0_count=200 +link1=*0 +link0_start=$start0 +hash_shift=$(( 3 * phase + start0 )) +run_cycles=1500"
      done
    done
  done

  # WAITING REQUEST
  # Link 1 fills slice 1's port first. Then one request of link 0 for slice 1 waits there, and the
  # 400 for slice 0 behind it pass it while the port has no room.
  for stream1 in '*1' '*10'; do
    for ready1 in mod:4:0 mod:4:1 mod:4:2 mod:4:3 mod:8:0 mod:8:2 mod:8:5 mod:8:7 mod:16:0 mod:16:9; do
      for ready0 in always mod:2:0 mod:2:1 mod:4:0 mod:4:2; do
        for start0 in 16 17 18 19; do
          echo "waiting_${stream1//\*/s}_${ready1//:/}_${ready0//:/}_$start0 +slice0=$ready0 +slice1=$ready1" \
            "+link0=1*0 +link0_count=401 +link1=$stream1 +link0_start=$start0 +link1_start=1" \
            "+hash_shift=$(( (7 * start0 + ${#ready1}) % 32 )) +run_cycles=2500"
        done
      done
    done
  done

  # PHASE SWEEP
  index=0
  for phase0 in 0 1 2 3; do
    for phase1 in 0 1 2 3; do
      for stream1 in '*10' '*01' '*0' '*1' '*100' none; do
        for stream0 in 010 101 0110 1001 1100 '0*1'; do
          for start0 in $(seq 0 7); do
            for start1 in 0 1; do
              index=$((index + 1))
              link1="+link1=$stream1 +link1_start=$start1"
              [ "$stream1" = none ] && link1="+link1_start=$start1"
              echo "sweep_${phase0}${phase1}_${stream1//\*/s}_${stream0//\*/s}_${start0}_$start1" \
                "+slice0=mod:4:$phase0 +slice1=mod:4:$phase1 +link0=$stream0 +link0_count=24 $link1" \
                "+link0_start=$start0 +hash_shift=$((index % 32)) +seed=$index +run_cycles=300"
            done
          done
        done
      done
    done
  done

  # BLOCKED SLICE, SHORT STREAMS
  # Slice 1 takes nothing, so its port keeps one free place after the first request. A request that
  # passed into that place's edge can find it taken by the other link, and must then let the link's
  # next request pass it in turn.
  streams=(0 1 01 10 001 010 100 011 101 110 0011 0101 1001 1100 0110)
  for phase in 0 1 2 3; do
    for stream0 in "${streams[@]}"; do
      for stream1 in "${streams[@]}" 1010; do
        for start0 in 0 1 2 3; do
          for start1 in 0 1; do
            echo "short_${phase}_${stream0}_${stream1}_${start0}_$start1 +slice0=mod:4:$phase +slice1=never" \
              "+link0=$stream0 +link1=$stream1 +link0_start=$start0 +link1_start=$start1 +run_cycles=600"
          done
        done
      done
    done
  done

  # RANDOM TRAFFIC
  duties=(5 10 20 35 50 70 90)
  gaps=(0 -1 2)
  RANDOM=1
  for seed in $(seq 1 200); do
    ready=""
    for k in 0 1 2 3; do
      ready+=" +slice$k=duty:${duties[RANDOM % 7]}"
    done
    echo "random_$seed$ready +link0=*r +link1=*r +link0_gap=${gaps[RANDOM % 3]} +link1_gap=${gaps[RANDOM % 3]}" \
      "+hash_shift=$((RANDOM % 32)) +seed=$seed +run_cycles=2000"
  done
} > "$out/runs.txt"

expected=17736
listed=$(wc -l < "$out/runs.txt")
if [ "$listed" != $expected ]; then
  echo "the run list holds $listed runs, expected $expected"
  exit 1
fi

# RUNS
run_one() {
  local name=$1
  shift
  "$bench" +name="$name" "$@" > "$logs/$name.log" 2>&1 || true
}
export -f run_one
export bench=$out/obj/ght_ingress_tb
export logs=$out/logs
jobs=${INGRESS_BENCH_JOBS:-4}
start=$(date +%s)
xargs -P "$jobs" -L 1 bash -c 'run_one "$@"' _ < "$out/runs.txt"
seconds=$(( $(date +%s) - start ))

# VERDICTS
# A run passes when its last line before the simulator's closing lines is BENCH PASS and its RESULT
# line says PASS. A missing, empty or cut log counts as a failure.
rm -f "$out/failures.txt"
awk -v closing="$SIM_TWOSTATE_CLOSING" -v error="$SIM_TWOSTATE_ERROR" -v failures="$out/failures.txt" '
  function judge() {
    if (name == "") return
    seen[name] = 1
    if (last == "BENCH PASS" && result ~ / PASS / && !bad) {
      passed++
    } else {
      failed++
      print (result ~ / FAIL / ? result : "RESULT " name " FAIL no verdict, last line: " last) > failures
    }
  }
  FNR == 1 && FILENAME != ARGV[1] {
    judge()
    name = FILENAME
    sub(/.*\//, "", name)
    sub(/\.log$/, "", name)
    result = ""
    last = ""
    bad = 0
  }
  FILENAME == ARGV[1] { listed[$1] = 1; next }
  index($0, closing) == 1 { next }
  { last = $0 }
  /^RESULT / { result = $0 }
  /BENCH FAIL/ || index($0, error) == 1 { bad = 1 }
  END {
    judge()
    for (run in listed) {
      if (!(run in seen)) {
        failed++
        print "RESULT " run " FAIL empty or missing log" > failures
      }
    }
    printf "%d runs, %d passed, %d failed\n", passed + failed, passed, failed
  }
' "$out/runs.txt" "$out"/logs/*.log
grep -h '^RESULT ' "$out"/logs/*.log | sort > "$out/results.txt" || true
echo "run time $seconds s with $jobs jobs, logs in $out/logs"

if [ -s "$out/failures.txt" ]; then
  sort -o "$out/failures.txt" "$out/failures.txt"
  head -n 50 "$out/failures.txt"
  echo "$(wc -l < "$out/failures.txt") failing runs, all listed in $out/failures.txt"
  exit 1
fi
passing=$(grep -c ' PASS ' "$out/results.txt" || true)
if [ "$passing" != $expected ]; then
  echo "$passing runs passed, expected $expected"
  exit 1
fi
