#!/usr/bin/env bash
# Usage: tools/run_bench.sh [verilator|poppy|both] [RUN ...]
# RUN is a run name such as workload; all runs by default. BENCH_OUT is the build folder, build/bench by default.
set -uo pipefail
cd "$(dirname "$0")/.."

runs=(
  "+test=workload"
  "+test=backpressure"
  "+test=backpressure +seed=2"
  "+test=steps"
  "+test=core_reset"
  "+test=cfg_reset"
  "+test=both_reset"
  "+test=order_change"
  "+test=edges"
  "+test=extreme"
  "+test=registers"
  "+test=mixed"
)
period="+period_ns=0.8888"
out=${BENCH_OUT:-build/bench}
files=tb/sge_tb.f

simulators="verilator poppy"
case "${1:-both}" in
  verilator|poppy) simulators=$1; shift ;;
  both) [ $# -gt 0 ] && shift ;;
esac
if [ $# -gt 0 ]; then
  selected=()
  for name in "$@"; do
    for run in "${runs[@]}"; do
      if [ "$run" = "+test=$name" ] || [[ "$run" == "+test=$name +"* ]]; then
        selected+=("$run")
      fi
    done
  done
  runs=("${selected[@]}")
fi

# the file list must name every rtl file
missing=0
for source in rtl/*.sv tests/models/*.v; do
  if ! grep -qx "$source" "$files"; then
    echo "$files does not list $source"
    missing=1
  fi
done
if [ "$missing" -ne 0 ]; then
  exit 1
fi

mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"
failures=0
passes=0

# a run passes on BENCH PASS as its last line, with no failure message before it
judge() {
  local log=$1
  local status=$2
  local last
  last=$(grep -v '^- ' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] \
     && ! grep -q -e 'BENCH FAIL' -e '^ERROR' -e '%Error' -e '%Fatal' -e 'Assertion failed' "$log"; then
    echo PASS
  else
    echo FAIL
  fi
}

record() {
  local simulator=$1
  local run=$2
  local result=$3
  local seconds=$4
  printf '%-10s %-28s %-5s %6.2f s\n' "$simulator" "$run" "$result" "$seconds" | tee -a "$summary"
  if [ "$result" = PASS ]; then
    passes=$((passes + 1))
  else
    failures=$((failures + 1))
  fi
}

if [[ " $simulators " == *" verilator "* ]]; then
  mkdir -p "$out/verilator"
  if ! verilator --binary --timing -Wno-fatal -j 4 --top-module sge_tb --Mdir "$out/verilator/obj" \
       -o sge_tb -f "$files" > "$out/verilator/build.log" 2>&1; then
    echo "verilator build failed, see $out/verilator/build.log"
    exit 1
  fi
  total=0
  for run in "${runs[@]}"; do
    name=$(echo "${run#+}" | sed 's/ +/,/g')
    log=$out/verilator/$name.log
    start=$(date +%s.%N)
    "$out/verilator/obj/sge_tb" $run $period > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    total=$(echo "$total + $seconds" | bc)
    record verilator "$name" "$(judge "$log" $status)" "$seconds"
  done
  printf '%-10s %-28s %-5s %6.2f s\n' verilator "all runs" "" "$total" | tee -a "$summary"
fi

if [[ " $simulators " == *" poppy "* ]]; then
  mkdir -p "$out/poppy"
  for run in "${runs[@]}"; do
    name=$(echo "${run#+}" | sed 's/ +/,/g')
    log=$out/poppy/$name.log
    start=$(date +%s.%N)
    poppy sim -f "$files" --top sge_tb --seed 1 --threads 4 --cache "$out/poppy/cache" $run $period > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    record poppy "$name" "$(judge "$log" $status)" "$seconds"
  done
fi

grep -h '^FIGURE' "$out"/*/test=workload.log 2>/dev/null | sort -u
echo "$passes passed, $failures failed"
[ "$failures" -eq 0 ]
