#!/usr/bin/env bash
# Usage: tools/capture_test.sh [--rejects] NETLIST STIL
# The capture pattern test (tests/capture): loads drawn from a seed go in through the chains of
# NETLIST by the order and inversions of STIL, one or two capture edges follow, and the unload
# is held to the synthesized netlist set by name (CAPTURE_REFERENCE, build/flow/synth/sge.v by
# default). Every fourth pattern meets one of the conditions of tests/capture/conditions.txt.
# CAPTURE_PATTERNS sets the pattern count (256), CAPTURE_OUT the build folder (build/capture),
# CAPTURE_UNCHANGED the list of flops that may never capture a new value. With --rejects, five
# broken copies must each fail.
set -uo pipefail
cd "$(dirname "$0")/.."

rejects=0
if [ "${1:-}" = "--rejects" ]; then
  rejects=1
  shift
fi
if [ $# -ne 2 ]; then
  echo "usage: tools/capture_test.sh [--rejects] NETLIST STIL"
  exit 2
fi
netlist=$1
stil=$2
reference=${CAPTURE_REFERENCE:-build/flow/synth/sge.v}
patterns=${CAPTURE_PATTERNS:-256}
out=${CAPTURE_OUT:-build/capture}
seed=${CAPTURE_SEED:-1450}
kit_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
threads=${THREADS:-4}
side_threads=$(( threads > 1 ? threads / 2 : 1 ))
unchanged=${CAPTURE_UNCHANGED:-tests/capture/unchanged.txt}
conditions=tests/capture/conditions.txt

# one run: cell models, patterns, both simulations side by side, then the compare
run_test() {
  local design=$1
  local protocol=$2
  local folder=$3
  local count=$4
  rm -rf "$folder"
  mkdir -p "$folder"
  local start=$SECONDS

  if ! python3 tests/netlist/cell_models.py "$design" "$kit_models" "$folder/layout_cells" \
       tests/models/fakeram_256x64.v tests/models/fakeram_256x128.v > "$folder/cells.log" 2>&1 \
     || ! python3 tests/netlist/cell_models.py --own-sequential "$reference" "$kit_models" "$folder/reference_cells" \
       tests/capture/reference_cells.v tests/models/ICGx1_ASAP7_75t_R.v \
       tests/models/fakeram_256x64.v tests/models/fakeram_256x128.v >> "$folder/cells.log" 2>&1; then
    cat "$folder/cells.log"
    return 1
  fi
  if ! python3 tests/capture/patterns.py --stil "$protocol" --layout "$design" --reference "$reference" \
       --conditions "$conditions" --out "$folder/data" --patterns "$count" --seed "$seed" > "$folder/patterns.log" 2>&1; then
    cat "$folder/patterns.log"
    return 1
  fi
  cat "$folder/patterns.log"

  { echo tests/capture/capture_tb.sv; echo "$design"; cat "$folder/layout_cells/cells.f"; } > "$folder/layout.f"
  { echo tests/capture/capture_tb.sv; echo "$reference"; cat "$folder/reference_cells/cells.f"; } > "$folder/reference.f"
  poppy sim -f "$folder/layout.f" --top capture_tb -nospecify --seed 1 --threads "$side_threads" \
    --cache "$folder/cache_layout" +incdir+"$folder/data" +incdir+"$folder/data/layout" \
    +data="$folder/data" +trace="$folder/layout.trace" > "$folder/layout.log" 2>&1 &
  local layout_job=$!
  poppy sim -f "$folder/reference.f" --top capture_tb -nospecify --seed 1 --threads "$side_threads" \
    --cache "$folder/cache_reference" -D CAPTURE_REFERENCE +incdir+"$folder/data" +incdir+"$folder/data/reference" \
    +data="$folder/data" +trace="$folder/reference.trace" > "$folder/reference.log" 2>&1
  local reference_status=$?
  wait "$layout_job"
  local layout_status=$?
  local failed=0
  for side in layout reference; do
    local status=$layout_status
    [ "$side" = reference ] && status=$reference_status
    if [ "$status" -ne 0 ] || ! grep -q '^CAPTURE RUN DONE' "$folder/$side.log" \
       || grep -q -e '^ERROR' -e 'CAPTURE FAIL' "$folder/$side.log"; then
      echo "FAIL: the $side simulation did not finish, see $folder/$side.log"
      grep -m 5 -i -e error -e fail "$folder/$side.log"
      failed=1
    fi
  done
  python3 tests/capture/compare.py --data "$folder/data" --stil "$protocol" --layout "$folder/layout.trace" \
    --reference "$folder/reference.trace" --unchanged "$unchanged" --never "$folder/never.txt" \
    > "$folder/compare.txt" 2>&1
  local compared=$?
  cat "$folder/compare.txt"
  echo "capture test on $design: $((SECONDS - start)) s"
  [ "$failed" -eq 0 ] && [ "$compared" -eq 0 ]
}

for tool in python3 poppy; do
  if ! command -v "$tool" > /dev/null; then
    echo "capture test: FAIL, $tool is not installed"
    exit 1
  fi
done
for input in "$netlist" "$stil" "$reference" "$unchanged" "$conditions"; do
  if [ ! -f "$input" ]; then
    echo "capture test: FAIL, $input is missing"
    exit 1
  fi
done

if [ "$rejects" -eq 0 ]; then
  if run_test "$netlist" "$stil" "$out/netlist" "$patterns"; then
    echo "capture test: PASS, $patterns patterns on $netlist"
    exit 0
  fi
  echo "capture test: FAIL on $netlist, see $out/netlist"
  exit 1
fi

# each broken copy must fail, and for the reason that its fault gives
mkdir -p "$out"
failures=0
for kind in stil-swap stil-mark test-clock-select sram-gate capture-gate; do
  design=$netlist
  protocol=$stil
  case $kind in
    stil-swap|stil-mark)
      protocol=$out/$kind.stil
      python3 tests/capture/break_stil.py "${kind#stil-}" "$stil" "$protocol" ;;
    *)
      design=$out/$kind.v
      python3 tests/netlist/break_copies.py "$kind" "$netlist" "$design" ;;
  esac
  if [ $? -ne 0 ]; then
    echo "capture test rejects: could not make the $kind copy"
    failures=$((failures + 1))
    continue
  fi
  # a dead clock shows only over as many patterns as the unchanged list was written for
  count=16
  case $kind in test-clock-select|capture-gate) count=$patterns ;; esac
  run_test "$design" "$protocol" "$out/$kind" "$count" > "$out/$kind.log" 2>&1
  status=$?
  case $kind in
    stil-swap|stil-mark) reason='^load: FAIL' ;;
    test-clock-select) reason='^capture: FAIL' ;;
    sram-gate) reason='^sram: FAIL' ;;
    capture-gate) reason='^capture: FAIL' ;;
  esac
  # the dead configuration clock must show as configuration registers that never captured
  detail=
  if [ "$kind" = test-clock-select ]; then
    configuration=$(grep -c -E '^u_axil_regs\..* unlisted$' "$out/$kind/never.txt" 2>/dev/null)
    configuration=${configuration:-0}
    if [ "$configuration" -eq 0 ]; then
      reason='configuration registers among those that never captured'
    fi
    detail=" ($configuration configuration registers never captured)"
  fi
  # the closed gate must show as every one of the weight unit's input registers never capturing
  if [ "$kind" = capture-gate ]; then
    inputs=$(grep -c -E '^[0-9]+ u_spline_weights\.(fraction_held|order6_held)' "$out/$kind/data/flops.txt")
    named=$(grep -c -E '^u_spline_weights\.(fraction_held|order6_held).* unlisted$' "$out/$kind/never.txt")
    if [ "$inputs" -eq 0 ] || [ "$named" -ne "$inputs" ]; then
      reason="all $inputs weight unit input registers among those that never captured ($named named)"
    fi
    detail=" ($named of $inputs weight unit input registers never captured)"
  fi
  if [ "$status" -ne 0 ] && grep -q -- "$reason" "$out/$kind.log"; then
    echo "rejected  $kind: $(grep -A 1 "$reason" "$out/$kind.log" | tr -s ' ' | paste -sd ' ')$detail"
  else
    echo "ACCEPTED  $kind, see $out/$kind.log"
    failures=$((failures + 1))
  fi
  [ "$design" != "$netlist" ] && rm -f "$design"
done
# the unknown, shift, condition and stale entry checks, on the sram-gate run's traces with one flop
# made unknown and every condition cleared on the reference side, two macro clock edges put into
# the layout's second load, and a list that names a flop which captured
folder=$out/sram-gate
sed -E -e '0,/^S 0 /s/^S 0 ./S 0 x/' -e ':clear' -e 's/^(C [0-9]+ [0-9]+ 0*)1/\10/' -e 't clear' \
  "$folder/reference.trace" > "$out/unknown.trace" 2> /dev/null
sed 's/^H 1 0$/H 1 2/' "$folder/layout.trace" > "$out/shift.trace" 2> /dev/null
captured=$(cut -d' ' -f2 "$folder/data/flops.txt" | grep -v -x -F -f <(cut -d' ' -f1 "$folder/never.txt") | head -1)
echo "$captured listed here to see the stale entry check fail" > "$out/stale.txt"
python3 tests/capture/compare.py --data "$folder/data" --stil "$stil" --layout "$out/shift.trace" \
  --reference "$out/unknown.trace" --unchanged "$out/stale.txt" --shown 1000 > "$out/traces.log" 2>&1
status=$?
reasons=('^unknown: FAIL' '^shift: FAIL' '^  stale entry: ' ' never held at a capture edge$')
caught=0
for reason in "${reasons[@]}"; do
  grep -q -- "$reason" "$out/traces.log" && caught=$((caught + 1))
done
if [ "$status" -ne 0 ] && [ -n "$captured" ] && [ "$caught" -eq "${#reasons[@]}" ]; then
  echo "rejected  traces: $(grep -m 1 -A 1 -e '^unknown: FAIL' "$out/traces.log" | tr -s ' ' | paste -sd ' ')"
  echo "rejected  traces: $(grep -m 1 -A 1 -e '^shift: FAIL' "$out/traces.log" | tr -s ' ' | paste -sd ' ')"
  echo "rejected  traces: $(grep -m 1 -e '^  stale entry: ' "$out/traces.log" | tr -s ' ')"
  echo "rejected  traces: $(grep -m 1 -e ' never held at a capture edge$' "$out/traces.log" | tr -s ' ')"
else
  echo "ACCEPTED  traces with an unknown flop, macro edges in a shift, no condition held or a stale entry" \
    "($caught of ${#reasons[@]} caught), see $out/traces.log"
  failures=$((failures + 1))
fi

if [ "$failures" -eq 0 ]; then
  echo "capture test rejects: PASS, the test fails on every broken copy"
  exit 0
fi
echo "capture test rejects: FAIL, $failures broken copies not caught"
exit 1
