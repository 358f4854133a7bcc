#!/usr/bin/env bash
# Usage: tests/flag_checks.sh [PATCH ...]
# Shows the force_saturated checks failing on broken copies of the design: release 1.1 from git and rtl/ with
# each patch of tests/faults (or the patches named). Each copy must fail with its messages, and the bench must
# pass on rtl/ as it is. FLAG_OUT is the build folder, build/tb-flag by default.
set -uo pipefail
cd "$(dirname "$0")/.."

out=${FLAG_OUT:-build/tb-flag}
release=6b78ab7
period="+period_ns=0.8888"

# The copies are compiled without optimization, which halves the build and keeps the script within five minutes.
# Each runs with room for all its messages.
runs=("+test=extreme" "+test=both_reset")

if [ $# -gt 0 ]; then
  patches=("$@")
else
  patches=(tests/faults/*.patch)
fi

# messages that each copy must print, one check each
declare -A messages
messages[release_1.1]='before a core reset: force_saturated 0, expected 1
saturated in x only (particle [0-9]*, order 4): force_saturated 0
saturated in y only (particle [0-9]*, order 4): force_saturated 0
saturated in z only (particle [0-9]*, order 6): force_saturated 0
held across later records without saturation after y only: force_saturated 0 at edge
held after 12 later records without saturation after z only: force_saturated 0
after the edge at which a saturated record entered: force_saturated 0, expected 1
force_saturated 0 with PARTICLE_COUNT 1
after a write of ones to STATUS: force_saturated 0
STATUS read accepted 0 cycles after the edge that performed energy_clear: force_saturated 0, expected 1
first cycle out of a configuration reset, expected it kept at 1
configuration reset during which a saturated record entered, expected 1
STATUS read at edge [0-9]*: force_saturated 0, expected 1'
messages[every_record]='in a stream with no saturated record
after a stream with no saturated record: force_saturated 1
records without saturation before x only at order 4: force_saturated 1
STATUS read at edge [0-9]*: force_saturated 1, expected 0'
messages[clear_ignored]='after energy_clear, set by x only: force_saturated 1
STATUS read accepted 2 cycles after the edge that performed energy_clear: force_saturated 1, expected 0
after energy_clear, before a configuration reset: force_saturated 1
force_saturated 1 with PARTICLE_COUNT 0'
messages[set_wins]='force_saturated 1 with PARTICLE_COUNT 0'
messages[core_reset_keeps]='before any saturated record: force_saturated 1
first cycle out of a core reset, expected 0
first cycle out of both resets, expected 0
after both resets: force_saturated 1'
messages[cfg_reset_clears]='first cycle out of a configuration reset, expected it kept at 1
configuration reset during which a saturated record entered, expected 1
after a configuration reset: force_saturated 0'

# rtl/ fails the read at the set edge itself, a listed miss of the testbench notes
known_miss='STATUS read 0 cycles after the edge at which a saturated record entered: force_saturated 1, expected 0'

failures=0
passes=0

verdict() {
  local result=$1
  local text=$2
  echo "$result  $text"
  if [ "$result" = PASS ]; then
    passes=$((passes + 1))
  else
    failures=$((failures + 1))
  fi
}

# copy a design into $out/NAME/rtl and build the bench on it with the file list pointed there
build() {
  local name=$1
  local folder=$out/$name
  sed "s#^rtl/#$folder/rtl/#" tb/sge_tb.f > "$folder/sge_tb.f"
  if ! verilator --binary --timing -Wno-fatal -j 3 --top-module sge_tb --Mdir "$folder/obj" -o sge_tb \
       -CFLAGS -O0 -f "$folder/sge_tb.f" > "$folder/build.log" 2>&1; then
    echo "build of $name failed, see $folder/build.log"
    return 1
  fi
}

run_all() {
  local folder=$out/$1
  : > "$folder/runs.log"
  for run in "${runs[@]}"; do
    "$folder/obj/sge_tb" $run $period +error_limit=1000 >> "$folder/runs.log" 2>&1
  done
}

prepare() {
  local name=$1
  rm -rf "${out:?}/$name"
  mkdir -p "$out/$name/rtl"
}

# a variant passes this script when every run fails and every message of its list is printed
judge_variant() {
  local name=$1
  local folder=$out/$name
  local message
  local missing=0
  if ! grep -q 'BENCH FAIL' "$folder/runs.log"; then
    verdict FAIL "$name: the bench passed a broken design"
    return
  fi
  while IFS= read -r message; do
    [ -z "$message" ] && continue
    if ! grep -q -e "$message" "$folder/runs.log"; then
      echo "      $name: no message matching '$message'"
      missing=1
    fi
  done <<< "${messages[$name]:-}"
  if [ -z "${messages[$name]:-}" ]; then
    echo "      $name: no messages listed for this variant"
    missing=1
  fi
  if [ "$missing" -eq 0 ]; then
    verdict PASS "$name fails with $(grep -c '^ERROR' "$folder/runs.log") errors, every listed message seen"
  else
    verdict FAIL "$name: listed messages missing, see $folder/runs.log"
  fi
}

start=$SECONDS

# release 1.1
variants=()
prepare release_1.1
for file in rtl/*.sv; do
  git show "$release:$file" > "$out/release_1.1/$file"
done
variants+=(release_1.1)

# rtl/ with each patch
for patch_file in "${patches[@]}"; do
  name=$(basename "$patch_file" .patch)
  prepare "$name"
  cp rtl/*.sv "$out/$name/rtl/"
  if ! head -n 1 "$patch_file" | grep -q '^#.*deliberate test bug'; then
    verdict FAIL "$name: the first line of $patch_file must say deliberate test bug"
    continue
  fi
  if ! patch -s -p1 -d "$out/$name" < "$patch_file"; then
    verdict FAIL "$name: $patch_file does not apply to rtl/"
    continue
  fi
  variants+=("$name")
done

# each copy runs on one thread while the next one builds on three
built=()
runner=
for name in "${variants[@]}"; do
  if build "$name"; then
    [ -n "$runner" ] && wait "$runner"
    run_all "$name" &
    runner=$!
    built+=("$name")
  else
    verdict FAIL "$name not built"
  fi
done
[ -n "$runner" ] && wait "$runner"
for name in "${built[@]}"; do
  judge_variant "$name"
done

# rtl/ as it is passes, and shows the listed miss in the part saturation_edge
prepare rtl
cp rtl/*.sv "$out/rtl/rtl/"
if build rtl; then
  : > "$out/rtl/runs.log"
  for run in "${runs[@]}"; do
    "$out/rtl/obj/sge_tb" $run $period >> "$out/rtl/runs.log" 2>&1
  done
  if [ "$(grep -c '^BENCH PASS' "$out/rtl/runs.log")" -eq "${#runs[@]}" ] && ! grep -q -e '^ERROR' -e 'BENCH FAIL' "$out/rtl/runs.log"; then
    verdict PASS "rtl passes ${runs[*]}"
  else
    verdict FAIL "rtl fails, see $out/rtl/runs.log"
  fi
  "$out/rtl/obj/sge_tb" +test=saturation_edge $period > "$out/rtl/saturation_edge.log" 2>&1
  if grep -q "$known_miss" "$out/rtl/saturation_edge.log"; then
    echo "note  rtl still answers 1 to a read at the set edge (listed miss, part saturation_edge)"
  elif grep -q '^BENCH PASS' "$out/rtl/saturation_edge.log"; then
    echo "note  rtl now passes part saturation_edge: take the miss off the testbench notes"
  else
    verdict FAIL "part saturation_edge failed otherwise, see $out/rtl/saturation_edge.log"
  fi
else
  verdict FAIL "rtl not built"
fi

echo "$((SECONDS - start)) s"
echo "$passes passed, $failures failed"
[ "$failures" -eq 0 ]
