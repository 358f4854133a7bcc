#!/usr/bin/env bash
# Usage: tools/replay.sh [--rejects] NETLIST PATTERNS.stil OUT_DIR
# Holds the chains of the pattern STIL to those traced in NETLIST, then replays the file on
# NETLIST through its pins alone (atpg/replay_tb.sv) and compares every strobe that the file
# does not mask. OUT_DIR receives what atpg/stil_patterns.py read from the file, the simulation
# log and observed.txt. With --rejects, a copy of the file with one expected bit flipped and one
# with the ScanCells of a chain reversed must each fail.
set -uo pipefail
cd "$(dirname "$0")/.."

rejects=0
if [ "${1:-}" = "--rejects" ]; then
  rejects=1
  shift
fi
if [ $# -ne 3 ]; then
  echo "usage: tools/replay.sh [--rejects] NETLIST PATTERNS.stil OUT_DIR"
  exit 2
fi
netlist=$1
stil=$2
out=$3
kit_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
threads=${THREADS:-4}
[ "$threads" -gt 4 ] && threads=4

# one replay: chains against the netlist, the reader, cell models, simulation, judgement
replay() {
  local design=$1
  local patterns=$2
  local folder=$3
  rm -rf "$folder"
  mkdir -p "$folder"
  local start=$SECONDS

  if ! python3 atpg/stil_patterns.py chains "$design" "$patterns" > "$folder/chains.log" 2>&1; then
    grep -v '^chain .* flops traced' "$folder/chains.log"
    return 1
  fi
  if ! python3 atpg/stil_patterns.py read "$patterns" "$folder" > "$folder/read.log" 2>&1; then
    cat "$folder/read.log"
    return 1
  fi
  cat "$folder/read.log"
  if ! python3 tests/netlist/cell_models.py "$design" "$kit_models" "$folder/cells" \
       tests/models/fakeram_256x64.v tests/models/fakeram_256x128.v > "$folder/cells.log" 2>&1; then
    cat "$folder/cells.log"
    return 1
  fi

  { echo atpg/replay_tb.sv; echo "$design"; cat "$folder/cells/cells.f"; } > "$folder/files.f"
  poppy sim -f "$folder/files.f" --top replay_tb -nospecify --seed 1 --threads "$threads" \
    --cache "$folder/cache" +incdir+"$folder/replay" +incdir+tests/netlist \
    +data="$folder/replay" +observed="$folder/observed.txt" > "$folder/sim.log" 2>&1
  local status=$?
  grep -m 20 '^REPLAY MISMATCH' "$folder/sim.log"
  if [ "$status" -ne 0 ] || ! grep -q '^REPLAY DONE' "$folder/sim.log" \
     || grep -q -e '^ERROR' -e 'REPLAY FAIL' "$folder/sim.log"; then
    echo "FAIL: the simulation did not finish, see $folder/sim.log"
    grep -m 5 -i -e error -e fail "$folder/sim.log"
    return 1
  fi
  grep '^REPLAY DONE' "$folder/sim.log"

  echo "replay of $patterns on $design: $((SECONDS - start)) s"
  python3 atpg/stil_patterns.py judge "$folder"
}

for tool in python3 poppy; do
  if ! command -v "$tool" > /dev/null; then
    echo "replay: FAIL, $tool is not installed"
    exit 1
  fi
done
for input in "$netlist" "$stil"; do
  if [ ! -f "$input" ]; then
    echo "replay: FAIL, $input is missing"
    exit 1
  fi
done

if [ "$rejects" -eq 0 ]; then
  if replay "$netlist" "$stil" "$out"; then
    echo "replay: PASS, $stil on $netlist"
    exit 0
  fi
  echo "replay: FAIL, $stil on $netlist, see $out"
  exit 1
fi

# the broken copies, each of which must fail for its own reason
mkdir -p "$out"
failures=0
for kind in flip reverse; do
  copy=$out/$kind.stil
  if ! python3 atpg/stil_patterns.py "$kind" "$stil" "$copy" > "$out/$kind.make.log" 2>&1; then
    cat "$out/$kind.make.log"
    echo "replay rejects: could not make the $kind copy"
    failures=$((failures + 1))
    continue
  fi
  replay "$netlist" "$copy" "$out/$kind" > "$out/$kind.log" 2>&1
  status=$?
  case $kind in
    flip) reason='^FAIL: [1-9][0-9]* mismatches and 0 unknown' ;;
    # the pin data of a reversed copy are unchanged, so only the chain check can see it
    reverse) reason='^FAIL: chain .* first difference at cell 0' ;;
  esac
  if [ "$status" -ne 0 ] && grep -q -- "$reason" "$out/$kind.log"; then
    echo "rejected  $kind ($(cat "$out/$kind.make.log")): $(grep -m 1 -- "$reason" "$out/$kind.log")"
    grep -m 1 '^REPLAY MISMATCH' "$out/$kind.log"
  else
    echo "ACCEPTED  $kind, see $out/$kind.log"
    failures=$((failures + 1))
  fi
done
if [ "$failures" -eq 0 ]; then
  echo "replay rejects: PASS, the replay fails on every broken copy"
  exit 0
fi
echo "replay rejects: FAIL, $failures broken copies not caught"
exit 1
