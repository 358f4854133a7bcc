#!/usr/bin/env bash
# Usage: tools/planted_replay.sh NETLIST PATTERNS.stil OUT_DIR
# Replays the pattern STIL on a netlist copy with planted faults (atpg/plant.py) through
# atpg/replay_tb.sv and keeps every strobed value in OUT_DIR/observed.txt. The chains are not
# traced and mismatches do not fail the run, because a planted fault may break a chain and is
# meant to show. The run fails where the simulation does not finish or the dump is short.
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 3 ]; then
  echo "usage: tools/planted_replay.sh NETLIST PATTERNS.stil OUT_DIR"
  exit 2
fi
netlist=$1
stil=$2
out=$3
kit_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
threads=${THREADS:-4}
[ "$threads" -gt 4 ] && threads=4

for tool in python3 poppy; do
  if ! command -v "$tool" > /dev/null; then
    echo "planted replay: FAIL, $tool is not installed"
    exit 1
  fi
done
for input in "$netlist" "$stil"; do
  if [ ! -f "$input" ]; then
    echo "planted replay: FAIL, $input is missing"
    exit 1
  fi
done
rm -rf "$out"
mkdir -p "$out"
start=$SECONDS

if ! python3 atpg/stil_patterns.py read "$stil" "$out" > "$out/read.log" 2>&1; then
  cat "$out/read.log"
  echo "planted replay: FAIL, the pattern file cannot be read"
  exit 1
fi
if ! python3 tests/netlist/cell_models.py "$netlist" "$kit_models" "$out/cells" \
     tests/models/fakeram_256x64.v tests/models/fakeram_256x128.v > "$out/cells.log" 2>&1; then
  cat "$out/cells.log"
  echo "planted replay: FAIL, no cell models"
  exit 1
fi

{ echo atpg/replay_tb.sv; echo "$netlist"; cat "$out/cells/cells.f"; } > "$out/files.f"
poppy sim -f "$out/files.f" --top replay_tb -nospecify --seed 1 --threads "$threads" \
  --cache "$out/cache" +incdir+"$out/replay" +incdir+tests/netlist \
  +data="$out/replay" +observed="$out/observed.txt" > "$out/sim.log" 2>&1
status=$?
if [ "$status" -ne 0 ] || ! grep -q '^REPLAY DONE' "$out/sim.log" \
   || grep -q -e '^ERROR' -e 'REPLAY FAIL' "$out/sim.log"; then
  grep -m 5 -i -e error -e fail "$out/sim.log"
  echo "planted replay: FAIL, the simulation did not finish, see $out/sim.log"
  exit 1
fi

# the dump must hold a line for every strobe and shift that the reader counted
expected_lines=$(awk '$1 == "lines" { print $2 }' "$out/replay/summary.txt")
lines=$(wc -l < "$out/observed.txt")
if [ -z "$expected_lines" ] || [ "$lines" != "$expected_lines" ] || ! tail -n 1 "$out/observed.txt" | grep -q '^replay compared'; then
  echo "planted replay: FAIL, observed.txt has $lines lines, the file gives ${expected_lines:-none}"
  exit 1
fi
grep '^REPLAY DONE' "$out/sim.log"
echo "planted replay: done, $lines dump lines of $netlist in $((SECONDS - start)) s"
