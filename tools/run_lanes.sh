#!/usr/bin/env bash
# Usage: tools/run_lanes.sh [LANES ...]
# LANES is 2 and 8 by default. EXPECTED_LANES replaces the lane count that the figures are checked against,
# and LANES_OUT is the build folder, build/lanes by default.
set -uo pipefail
cd "$(dirname "$0")/.."

counts=("$@")
if [ ${#counts[@]} -eq 0 ]; then
  counts=(2 8)
fi
out=${LANES_OUT:-build/lanes}
period="+period_ns=0.8888"
runs=(workload steps core_reset both_reset edges extreme registers mixed)
passed=0
failed=0

result() {
  local verdict=$1
  local name=$2
  local detail=${3:-}
  printf '%-4s  %-32s %s\n' "$verdict" "$name" "$detail"
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# a copy of the file list with rtl/sge.sv replaced by the edited copy
prepare() {
  local lanes=$1
  local folder=$2
  mkdir -p "$folder"
  sed "s/^\( *parameter int LANES = \)4$/\1$lanes/" rtl/sge.sv > "$folder/sge.sv"
  if ! grep -q "^ *parameter int LANES = $lanes\$" "$folder/sge.sv"; then
    echo "default of LANES not found in rtl/sge.sv"
    return 1
  fi
  sed "s|^rtl/sge.sv\$|$folder/sge.sv|" tb/sge_tb.f > "$folder/sge_tb.f"
  if ! grep -qx "$folder/sge.sv" "$folder/sge_tb.f"; then
    echo "tb/sge_tb.f does not list rtl/sge.sv"
    return 1
  fi
}

# a run passes on BENCH PASS as its last line, with no failure message before it
judge() {
  local log=$1
  local status=$2
  local last
  last=$(grep -v '^- ' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
  [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] \
    && ! grep -q -e 'BENCH FAIL' -e '^ERROR' -e '%Error' -e '%Fatal' -e 'Assertion failed' "$log"
}

figure() {
  sed -n "s/^FIGURE $1 //p" "$2" | head -n 1
}

equal() {
  awk -v a="$1" -v b="$2" 'BEGIN { exit !(a != "" && a + 0 == b + 0) }'
}

for lanes in "${counts[@]}"; do
  expected=${EXPECTED_LANES:-$lanes}
  folder=$out/lanes_$lanes
  if ! prepare "$lanes" "$folder"; then
    result FAIL "lanes $lanes: source copy"
    continue
  fi
  if ! verilator --binary --timing -Wno-fatal -j 4 --top-module sge_tb --Mdir "$folder/obj" -o sge_tb \
       -f "$folder/sge_tb.f" > "$folder/build.log" 2>&1; then
    result FAIL "lanes $lanes: build" "see $folder/build.log"
    continue
  fi

  # at 2 lanes the read time alone passes both latency limits
  latency=1
  if [ "$lanes" -eq 2 ]; then
    latency=0
  fi

  for run in "${runs[@]}"; do
    log=$folder/$run.log
    "$folder/obj/sge_tb" "+test=$run" +watchdog_cycles=2000000 "+latency_check=$latency" $period > "$log" 2>&1
    status=$?
    if judge "$log" $status; then
      result PASS "lanes $lanes: $run" "$(grep -h '^run .*cycles$' "$log")"
    else
      result FAIL "lanes $lanes: $run" "see $log"
    fi
  done

  log=$folder/workload.log
  reported=$(figure lanes "$log")
  if [ "$reported" = "$expected" ]; then
    result PASS "lanes $lanes: LANES register" "$reported"
  else
    result FAIL "lanes $lanes: LANES register" "reads '$reported', expected $expected"
  fi
  for order in 4 6; do
    points=$((order * order * order))
    target=$(awk -v p="$points" -v n="$expected" 'BEGIN { printf "%.3f", p / n }')
    spacing=$(figure "cycles_per_particle_order$order" "$log")
    if equal "$spacing" "$target"; then
      result PASS "lanes $lanes: order $order throughput" "$spacing cycles per particle"
    else
      result FAIL "lanes $lanes: order $order throughput" "'$spacing' cycles per particle, expected $target"
    fi
  done
  echo "      lanes $lanes: latency $(figure latency_order4 "$log") and $(figure latency_order6 "$log") cycles" \
       "at order 4 and 6$([ "$latency" -eq 0 ] && echo ', limits not applied')"
done

# an unsupported lane count must stop elaboration with a message
folder=$out/lanes_3
if prepare 3 "$folder"; then
  # Verilator reports an elaboration $error as a warning, which -Wno-fatal alone would let pass
  verilator --binary --timing -Wno-fatal -Werror-USERERROR -j 4 --top-module sge_tb --Mdir "$folder/obj" -o sge_tb \
    -f "$folder/sge_tb.f" > "$folder/verilator.log" 2>&1
  status=$?
  if [ "$status" -ne 0 ] && grep -q 'LANES is 3' "$folder/verilator.log"; then
    result PASS "lanes 3: Verilator stops" "$(grep -m 1 'LANES is 3' "$folder/verilator.log")"
  else
    result FAIL "lanes 3: Verilator stops" "exit $status, see $folder/verilator.log"
  fi
  poppy sim -f "$folder/sge_tb.f" --top sge_tb --seed 1 +test=registers $period > "$folder/poppy.log" 2>&1
  status=$?
  if [ "$status" -ne 0 ] && grep -q 'LANES is 3' "$folder/poppy.log" && ! grep -q '^run registers' "$folder/poppy.log"; then
    result PASS "lanes 3: poppy stops" "$(grep -m 1 'LANES is 3' "$folder/poppy.log")"
  else
    result FAIL "lanes 3: poppy stops" "exit $status, see $folder/poppy.log"
  fi
else
  result FAIL "lanes 3: source copy"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
