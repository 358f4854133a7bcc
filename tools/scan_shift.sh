#!/usr/bin/env bash
# Usage: tools/scan_shift.sh [--rejects] [NETLIST]
# NETLIST is build/flow/place/3_place.v by default, with the layout log beside it; SCAN_RECORD
# names the log of the stage that stitched the chains where it lies elsewhere. NETSIM_OUT is
# the build folder, build/netsim/scan by default.
set -uo pipefail
cd "$(dirname "$0")/.."

rejects=0
if [ "${1:-}" = "--rejects" ]; then
  rejects=1
  shift
fi
netlist=${1:-build/flow/place/3_place.v}
record=${SCAN_RECORD:-$(dirname "$netlist")/place.log}
out=${NETSIM_OUT:-build/netsim/scan}
kit_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
threads=${THREADS:-4}

# one check of one netlist: models, chain trace, shift simulation
check_netlist() {
  local design=$1
  local folder=$2
  rm -rf "$folder"
  mkdir -p "$folder"

  if ! python3 tests/netlist/cell_models.py "$design" "$kit_models" "$folder/cells" \
       tests/models/fakeram_256x64.v tests/models/fakeram_256x128.v > "$folder/cells.log" 2>&1; then
    cat "$folder/cells.log"
    return 1
  fi

  python3 tests/netlist/scan_chains.py "$design" --record "$record" \
    --plusargs "$folder/chains.plusargs" > "$folder/trace.log" 2>&1
  local traced=$?
  cat "$folder/trace.log"
  if [ "$traced" -ne 0 ]; then
    return 1
  fi

  { echo tests/netlist/scan_shift_tb.sv; echo "$design"; cat "$folder/cells/cells.f"; } > "$folder/files.f"
  local plusargs
  read -ra plusargs < "$folder/chains.plusargs"
  poppy sim -f "$folder/files.f" --top scan_shift_tb -nospecify --seed 1 --threads "$threads" \
    --cache "$folder/cache" "${plusargs[@]}" > "$folder/sim.log" 2>&1
  local status=$?
  grep -v '^\s*$' "$folder/sim.log"
  [ "$status" -eq 0 ] && grep -q '^SCAN PASS' "$folder/sim.log" && ! grep -q -e '^ERROR' -e 'SCAN FAIL' "$folder/sim.log"
}

for tool in python3 poppy; do
  if ! command -v "$tool" > /dev/null; then
    echo "scan shift: FAIL, $tool is not installed"
    exit 1
  fi
done
for input in "$netlist" "$record"; do
  if [ ! -f "$input" ]; then
    echo "scan shift: FAIL, $input is missing (make place writes it)"
    exit 1
  fi
done

if [ "$rejects" -eq 0 ]; then
  if check_netlist "$netlist" "$out/netlist"; then
    echo "scan shift: PASS, every chain of $netlist shifts its pattern through"
    exit 0
  fi
  echo "scan shift: FAIL on $netlist, see $out/netlist"
  exit 1
fi

# with --rejects, each broken copy must fail, and for the reason that its fault gives
mkdir -p "$out"
failures=0
for kind in swap scan-enable; do
  copy=$out/$kind.v
  if ! python3 tests/netlist/break_copies.py "$kind" "$netlist" "$copy" --chain 5; then
    echo "scan shift rejects: could not make the $kind copy"
    failures=$((failures + 1))
    continue
  fi
  check_netlist "$copy" "$out/$kind" > "$out/$kind.log" 2>&1
  status=$?
  case $kind in
    swap) reason='FAIL: .* scan flops are on no chain' ;;
    scan-enable) reason='^chain 5: .* [1-9][0-9]* mismatches' ;;
  esac
  if [ "$status" -ne 0 ] && grep -q "$reason" "$out/$kind.log"; then
    echo "rejected  $kind: $(grep -m 1 "$reason" "$out/$kind.log")"
  else
    echo "ACCEPTED  $kind, see $out/$kind.log"
    failures=$((failures + 1))
  fi
  rm -f "$copy"
done
if [ "$failures" -eq 0 ]; then
  echo "scan shift rejects: PASS, the check fails on every broken copy"
  exit 0
fi
echo "scan shift rejects: FAIL, $failures broken copies not caught"
exit 1
