#!/usr/bin/env bash
# Usage: tools/xcheck.sh [rtl|netlist|both|--rejects] [NETLIST]
# NETLIST is build/flow/place/3_place.v by default. NETSIM_OUT is the build folder,
# build/netsim/xcheck by default.
set -uo pipefail
cd "$(dirname "$0")/.."

mode=${1:-both}
case $mode in
  rtl|netlist|both|--rejects) [ $# -gt 0 ] && shift ;;
  *) echo "usage: tools/xcheck.sh [rtl|netlist|both|--rejects] [NETLIST]"; exit 2 ;;
esac
netlist=${1:-build/flow/place/3_place.v}
out=${NETSIM_OUT:-build/netsim/xcheck}
kit_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
threads=${THREADS:-4}

rtl_files() {
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'
  ls tests/models/*.v
}

# one run: the file list after the testbench, then the log folder
simulate() {
  local folder=$1
  shift
  local options=("$@")
  poppy sim -f "$folder/files.f" --top xcheck_tb --seed 1 --threads "$threads" \
    --cache "$folder/cache" "${options[@]}" > "$folder/sim.log" 2>&1
  local status=$?
  grep -v '^\s*$' "$folder/sim.log"
  [ "$status" -eq 0 ] && grep -q '^XCHECK PASS' "$folder/sim.log" && ! grep -q -e '^ERROR' -e 'XCHECK FAIL' "$folder/sim.log"
}

check_rtl() {
  local folder=$1
  local replacement=${2:-}
  rm -rf "$folder"
  mkdir -p "$folder"
  { echo tests/netlist/xcheck_tb.sv; rtl_files; } > "$folder/files.f"
  if [ -n "$replacement" ]; then
    sed -i "s|^rtl/$(basename "$replacement")\$|$replacement|" "$folder/files.f"
    if ! grep -qx "$replacement" "$folder/files.f"; then
      echo "xcheck: $replacement replaces no file of design.json"
      return 1
    fi
  fi
  simulate "$folder"
}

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
  { echo tests/netlist/xcheck_tb.sv; echo "$design"; cat "$folder/cells/cells.f"; } > "$folder/files.f"
  simulate "$folder" -nospecify
}

for tool in python3 poppy; do
  if ! command -v "$tool" > /dev/null; then
    echo "xcheck: FAIL, $tool is not installed"
    exit 1
  fi
done
if [ "$mode" != rtl ] && [ ! -f "$netlist" ]; then
  echo "xcheck: FAIL, $netlist is missing (make place writes it)"
  exit 1
fi

# copies whose arready register has lost its reset must fail on that output
if [ "$mode" = --rejects ]; then
  mkdir -p "$out/rejects"
  failures=0
  reason='^s_axil_arready: .* [1-9][0-9]* unknown'

  python3 tests/netlist/break_copies.py ready-rtl rtl/axil_regs.sv "$out/rejects/axil_regs.sv" || failures=$((failures + 1))
  check_rtl "$out/rejects/rtl" "$out/rejects/axil_regs.sv" > "$out/rejects/rtl.log" 2>&1
  status=$?
  if [ "$status" -ne 0 ] && grep -q "$reason" "$out/rejects/rtl.log"; then
    echo "rejected  rtl copy: $(grep -m 1 "$reason" "$out/rejects/rtl.log")"
  else
    echo "ACCEPTED  rtl copy, see $out/rejects/rtl.log"
    failures=$((failures + 1))
  fi

  python3 tests/netlist/break_copies.py ready "$netlist" "$out/rejects/ready.v" || failures=$((failures + 1))
  check_netlist "$out/rejects/ready.v" "$out/rejects/netlist" > "$out/rejects/netlist.log" 2>&1
  status=$?
  if [ "$status" -ne 0 ] && grep -q "$reason" "$out/rejects/netlist.log"; then
    echo "rejected  netlist copy: $(grep -m 1 "$reason" "$out/rejects/netlist.log")"
  else
    echo "ACCEPTED  netlist copy, see $out/rejects/netlist.log"
    failures=$((failures + 1))
  fi
  rm -f "$out/rejects/ready.v"

  if [ "$failures" -eq 0 ]; then
    echo "xcheck rejects: PASS, the check fails on both copies"
    exit 0
  fi
  echo "xcheck rejects: FAIL, $failures copies not caught"
  exit 1
fi

failed=()
if [ "$mode" = rtl ] || [ "$mode" = both ]; then
  echo "== rtl"
  check_rtl "$out/rtl" || failed+=(rtl)
fi
if [ "$mode" = netlist ] || [ "$mode" = both ]; then
  echo "== netlist $netlist"
  check_netlist "$netlist" "$out/netlist" || failed+=(netlist)
fi
if [ ${#failed[@]} -eq 0 ]; then
  echo "xcheck: PASS, no control output unknown after reset ($mode)"
  exit 0
fi
echo "xcheck: FAIL on ${failed[*]}, see $out"
exit 1
