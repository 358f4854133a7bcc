#!/usr/bin/env bash
# Runs every check of the continuous integration and ends with "N passed, N failed".
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-4}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
log=build/ci
rm -rf "$log"
mkdir -p "$log"

# each check writes its log and a status file; the three long ones run side by side
check() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log/$name.log" 2>&1; then
    echo "PASS  $name  ($((SECONDS - start)) s)" > "$log/$name.status"
  else
    echo "FAIL  $name  ($((SECONDS - start)) s), see $log/$name.log" > "$log/$name.status"
  fi
  cat "$log/$name.status"
}

# a partial signoff run passes when its verdict is PARTIAL, which it gives only with no failed check
signoff_partial() {
  local out=$1
  shift
  signoff run signoff/sge.toml "$@" --out "$out" -j "$threads" || return 1
  python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "PARTIAL")' "$out/report.json"
}

checks=(model cases units lanes xcheck-rtl macro-clocks macro-clocks-rejects flag-checks function flow floorplan-check-rejects
  scan-shift scan-shift-rejects capture-test capture-rejects stuck-at)

check model python3 model/test_model.py
check cases python3 tests/gen_cases.py --check
check units python3 tests/unit/run_units.py
check lanes tools/run_lanes.sh
check xcheck-rtl tools/xcheck.sh rtl
check macro-clocks make macro-clocks
check macro-clocks-rejects make macro-clocks-rejects
check function signoff_partial build/signoff/ci --only lock,design,bench,coverage,mutants &
check flow make ci-flow THREADS="$threads" &
check flag-checks tests/flag_checks.sh &
wait
# the stil writes are made first, so that the capture runs side by side share them
make build/flow/place/sge.stil > "$log/stil.log" 2>&1
# the stuck-at check reads the capture test's trace
( check capture-test make capture-test THREADS="$threads"; check stuck-at make atpg-ci THREADS="$threads" ) &
check capture-rejects make capture-rejects THREADS="$threads" &
check floorplan-check-rejects make test-check-floorplan THREADS="$threads"
check scan-shift make netsim-scan THREADS="$threads"
check scan-shift-rejects make netsim-scan-rejects THREADS="$threads"
wait

passed=0
failed=0
for name in "${checks[@]}"; do
  if grep -q '^PASS' "$log/$name.status" 2>/dev/null; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "failed: $name"
    tail -15 "$log/$name.log" 2>/dev/null | sed 's/^/      /'
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
