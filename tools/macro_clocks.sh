#!/usr/bin/env bash
# Usage: tools/macro_clocks.sh [rtl|netlist NETLIST|--rejects]
# Counts the clock edges at the ten SRAM macros in the workload and backpressure runs of the
# testbench, on the RTL of design.json or on a flat netlist. MACRO_CLOCKS_OUT is the build
# folder, build/macro_clocks by default.
set -uo pipefail
cd "$(dirname "$0")/.."

mode=${1:-rtl}
case $mode in
  rtl|--rejects) [ $# -gt 0 ] && shift ;;
  netlist) shift ;;
  *) echo "usage: tools/macro_clocks.sh [rtl|netlist NETLIST|--rejects]"; exit 2 ;;
esac
netlist=${1:-}
out=${MACRO_CLOCKS_OUT:-build/macro_clocks}
kit_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
threads=${THREADS:-4}
period_ns=0.8888
bank_patch=tests/faults/macro_clocks/bank_gate_open.patch

# Every record of the workload goes straight to the output register, because the testbench
# holds force_out_ready high, so the result queue's memory is never enabled there.
declare -A idle
idle[workload]=u_result_queue.u_sram.u_macro
idle[backpressure]=
runs=(workload backpressure)

rtl_files() {
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'
  ls tests/models/*.v
}

# one run of the bench with the monitor bound in: the file list, the run, its folder
simulate() {
  local files=$1
  local run=$2
  local folder=$3
  mkdir -p "$folder"
  rm -f "$folder/counts.txt"
  local start=$SECONDS
  poppy sim -f "$files" --top sge_tb -nospecify --seed 1 --threads "$threads" --cache "$(dirname "$files")/cache" \
    "+test=$run" "+period_ns=$period_ns" "+macro_clocks=$folder/counts.txt" > "$folder/sim.log" 2>&1
  local status=$?
  echo "run $run: $((SECONDS - start)) s, exit $status, $(grep -m 1 -e '^BENCH PASS' -e '^BENCH FAIL' "$folder/sim.log" || echo 'no bench verdict')"
  local idle_arguments=()
  [ -n "${idle[$run]}" ] && idle_arguments=(--idle "${idle[$run]}")
  python3 tests/macro_clocks/compare.py "$folder/counts.txt" "$folder/table.txt" --period-ns "$period_ns" \
    "${idle_arguments[@]}"
  local compared=$?
  if [ "$status" -ne 0 ] || ! grep -q '^BENCH PASS' "$folder/sim.log" \
     || grep -q -e '^ERROR' -e 'BENCH FAIL' -e 'Assertion failed' "$folder/sim.log"; then
    echo "FAIL: the $run run itself failed, see $folder/sim.log"
    return 1
  fi
  return "$compared"
}

# both runs on one file list, in the folder that holds it
check_all() {
  local files=$1
  local failed=0
  for run in "${runs[@]}"; do
    echo "== $run"
    simulate "$files" "$run" "$(dirname "$files")/$run" || failed=1
  done
  return "$failed"
}

rtl_list() {
  local folder=$1
  mkdir -p "$folder"
  { echo tb/sge_tb.sv; rtl_files; echo tests/macro_clocks/monitor.sv; echo tests/macro_clocks/rtl_bind.sv; } > "$folder/files.f"
}

for tool in python3 poppy; do
  if ! command -v "$tool" > /dev/null; then
    echo "macro clocks: FAIL, $tool is not installed"
    exit 1
  fi
done

start=$SECONDS
case $mode in
  rtl)
    folder=$out/rtl
    rm -rf "$folder"
    rtl_list "$folder"
    if check_all "$folder/files.f"; then
      echo "macro clocks: PASS on the rtl ($((SECONDS - start)) s)"
      exit 0
    fi
    echo "macro clocks: FAIL on the rtl ($((SECONDS - start)) s), see $folder"
    exit 1
    ;;

  netlist)
    if [ -z "$netlist" ] || [ ! -f "$netlist" ]; then
      echo "macro clocks: FAIL, netlist '${netlist}' is missing"
      exit 1
    fi
    folder=$out/netlist
    rm -rf "$folder"
    mkdir -p "$folder"
    if ! python3 tests/netlist/cell_models.py "$netlist" "$kit_models" "$(realpath "$folder")/cells" \
         tests/models/fakeram_256x64.v tests/models/fakeram_256x128.v > "$folder/cells.log" 2>&1; then
      cat "$folder/cells.log"
      echo "macro clocks: FAIL, no cell models for $netlist"
      exit 1
    fi
    if ! python3 tests/macro_clocks/netlist_bind.py "$netlist" "$folder/bind.sv"; then
      echo "macro clocks: FAIL, the monitor cannot be bound to $netlist"
      exit 1
    fi
    { echo tb/sge_tb.sv; echo "$netlist"; cat "$folder/cells/cells.f"; echo tests/macro_clocks/monitor.sv
      echo "$folder/bind.sv"; } > "$folder/files.f"
    if check_all "$folder/files.f"; then
      echo "macro clocks: PASS on $netlist ($((SECONDS - start)) s)"
      exit 0
    fi
    echo "macro clocks: FAIL on $netlist ($((SECONDS - start)) s), see $folder"
    exit 1
    ;;

  --rejects)
    # The copy fires the wrappers' no_spare_edge assertion as well; the simulator runs on
    # after it, and the copy must be caught by the counts themselves.
    folder=$out/rejects
    rm -rf "$folder"
    mkdir -p "$folder/rtl"
    cp rtl/*.sv "$folder/rtl/"
    if ! patch -s -p1 -d "$folder" < "$bank_patch"; then
      echo "macro clocks rejects: FAIL, $bank_patch does not apply to rtl/"
      exit 1
    fi
    rtl_list "$folder"
    sed -i "s#^rtl/#$folder/rtl/#" "$folder/files.f"
    simulate "$folder/files.f" workload "$folder/workload" > "$folder/workload.log" 2>&1
    cat "$folder/workload.log"
    gzip -f "$folder/workload/sim.log"
    missing=0
    for bank in 0 1 2 3 4 5 6 7; do
      if ! grep -q "^FAIL: u_grid_store.u_bank_$bank.u_macro: edge count mismatch: edges [0-9]*, enabled [0-9]*" \
           "$folder/workload/table.txt" 2>/dev/null; then
        echo "no count mismatch for bank $bank"
        missing=1
      fi
    done
    if [ "$missing" -eq 0 ] && grep -q '^macro clocks: FAIL' "$folder/workload/table.txt"; then
      echo "macro clocks rejects: PASS, the check fails on the copy with the banks' gate open, as it must ($((SECONDS - start)) s)"
      exit 0
    fi
    echo "macro clocks rejects: FAIL, the copy with the banks' gate open was not caught by the counts, see $folder"
    exit 1
    ;;
esac
