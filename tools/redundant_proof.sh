#!/usr/bin/env bash
# Usage: tools/redundant_proof.sh [--sample N] [--seed N] [--per-proof N] [--proof-wall S]
#                                 [--total-wall S] NETLIST FAULTS IDS OUT_DIR
# Each fault of IDS, claimed redundant, is planted by atpg/plant.py (a few faults whose cones do
# not meet share a copy) and eqcheck must prove the copy equal to NETLIST in the capture frame.
# OUT_DIR/proofs.txt receives "proof <id> redundant|testable|undecided|failed|not_run <s> <copy>".
set -uo pipefail
cd "$(dirname "$0")/.."

sample=0
seed=1
per_proof=4
proof_wall=300
total_wall=3600
while [ $# -gt 0 ]; do
  case $1 in
    --sample) sample=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --per-proof) per_proof=$2; shift 2 ;;
    --proof-wall) proof_wall=$2; shift 2 ;;
    --total-wall) total_wall=$2; shift 2 ;;
    --*) echo "redundant proof: unknown option $1"; exit 2 ;;
    *) break ;;
  esac
done
if [ $# -ne 4 ]; then
  echo "usage: tools/redundant_proof.sh [--sample N] [--seed N] [--per-proof N] [--proof-wall S] [--total-wall S] NETLIST FAULTS IDS OUT_DIR"
  exit 2
fi
netlist=$(realpath "$1")
faults=$(realpath "$2")
ids=$3
threads=${THREADS:-4}
[ "$threads" -gt 4 ] && threads=4

for tool in python3 eqcheck; do
  if ! command -v "$tool" > /dev/null; then
    echo "redundant proof: FAIL, $tool is not installed"
    exit 1
  fi
done
for input in "$netlist" "$faults"; do
  if [ ! -f "$input" ]; then
    echo "redundant proof: FAIL, $input is missing"
    exit 1
  fi
done
if ! [[ $ids =~ ^[0-9]+(,[0-9]+)*$ ]]; then
  if [ ! -f "$ids" ]; then
    echo "redundant proof: FAIL, $ids is missing"
    exit 1
  fi
  ids=$(realpath "$ids")
fi

# eqcheck refuses a path through a link, so the folder is taken by its real path
mkdir -p "$4"
work=$(realpath "$4")
rm -rf "$work"/copy_* "$work/golden.v" "$work/proofs.txt"
cp "$netlist" "$work/golden.v"
start=$SECONDS

kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
liberty=""
for vt in RVT LVT SLVT; do
  for library in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
                 SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib; do
    liberty="$liberty, '$kit/asap7sc7p5t_$library'"
  done
done
liberty="${liberty#, }, '$kit/fakeram_256x128.lib', '$kit/fakeram_256x64.lib'"

if ! python3 atpg/plant.py group "$netlist" "$faults" "$ids" "$work/batches.txt" --sample "$sample" \
     --seed "$seed" --per-proof "$per_proof" --claim redundant > "$work/group.log" 2>&1; then
  cat "$work/group.log"
  echo "redundant proof: FAIL, the faults could not be grouped"
  exit 1
fi
cat "$work/group.log"

# copies: CANDIDATE_FOLDER IDS pairs, planted in one run
plant_copies() {
  local arguments=()
  while [ $# -gt 0 ]; do
    arguments+=("$2" "$1/candidate/sge.v")
    shift 2
  done
  python3 atpg/plant.py "$netlist" "$faults" "${arguments[@]}" >> "$work/plant.log" 2>&1
}

# one proof in its own folder, with both netlists one folder below it
prove() {
  local folder=$1
  mkdir -p "$folder/golden"
  ln -f "$work/golden.v" "$folder/golden/sge.v" 2> /dev/null || cp "$work/golden.v" "$folder/golden/sge.v"
  cat > "$folder/job.yaml" <<JOB
input_paths: ['golden/sge.v', 'candidate/sge.v']
verilog_design1_top: sge
verilog_design2_top: sge
liberty_files: [$liberty]
mode: strict
registers: paired
clock: [clk]
control_rule: on
constants: {test_mode: 1, scan_en: 0}
report_json: report.json
log_file: eqcheck.log
budget_wall_s: $proof_wall
threads: $threads
JOB
  local begun=$SECONDS
  (cd "$folder" && timeout $((proof_wall + 120)) eqcheck --config job.yaml > eqcheck.out 2>&1)
  proof_status=$?
  proof_seconds=$((SECONDS - begun))
  proof_point=$(sed -n 's/.*Found difference for PO: \([^ ]*\).*/, first difference at \1/p' "$folder/eqcheck.out" | head -1)
}

verdict() {
  case $1 in
    0) echo redundant ;;
    1) echo testable ;;
    2|124) echo undecided ;;
    *) echo failed ;;
  esac
}

pairs=()
while read -r _ number list; do
  pairs+=("$work/copy_$number" "${list// /,}")
done < "$work/batches.txt"
if ! plant_copies "${pairs[@]}"; then
  tail -5 "$work/plant.log"
  echo "redundant proof: FAIL, planting failed, see $work/plant.log"
  exit 1
fi

: > "$work/proofs.txt"
while read -r _ number list; do
  folder=$work/copy_$number
  faults_here=$list
  if [ $((SECONDS - start)) -ge "$total_wall" ]; then
    for fault in $faults_here; do echo "proof $fault not_run 0 $number" >> "$work/proofs.txt"; done
    continue
  fi
  prove "$folder"
  result=$(verdict "$proof_status")
  echo "copy $number ($faults_here): eqcheck exit $proof_status, $result, $proof_seconds s$proof_point"
  count=$(echo "$faults_here" | wc -w)
  if [ "$result" != testable ] || [ "$count" -eq 1 ]; then
    for fault in $faults_here; do echo "proof $fault $result $proof_seconds $number" >> "$work/proofs.txt"; done
    continue
  fi

  # a copy that differs tells only that one of its faults is testable, so each is proved alone
  singles=()
  for fault in $faults_here; do singles+=("$folder/fault_$fault" "$fault"); done
  if ! plant_copies "${singles[@]}"; then
    for fault in $faults_here; do echo "proof $fault failed 0 $number" >> "$work/proofs.txt"; done
    continue
  fi
  for fault in $faults_here; do
    if [ $((SECONDS - start)) -ge "$total_wall" ]; then
      echo "proof $fault not_run 0 $number" >> "$work/proofs.txt"
      continue
    fi
    prove "$folder/fault_$fault"
    result=$(verdict "$proof_status")
    echo "  fault $fault: eqcheck exit $proof_status, $result, $proof_seconds s$proof_point"
    echo "proof $fault $result $proof_seconds $number" >> "$work/proofs.txt"
  done
done < "$work/batches.txt"

# every fault must be proved, and by exit 0 alone
listed=$(awk '{ count += NF - 2 } END { print count + 0 }' "$work/batches.txt")
proved=$(awk '$3 == "redundant"' "$work/proofs.txt" | wc -l)
total=$(wc -l < "$work/proofs.txt")
echo "proofs: $(awk '{ count[$3]++ } END { for (word in count) printf "%s %d  ", word, count[word] }' "$work/proofs.txt")"
echo "redundant proof: $proved of $listed faults proved in $((SECONDS - start)) s (per proof at most $proof_wall s, in all $total_wall s)"
if [ "$listed" -gt 0 ] && [ "$total" -eq "$listed" ] && [ "$proved" -eq "$listed" ]; then
  echo "redundant proof: PASS"
  exit 0
fi
awk '$3 != "redundant" { print "  fault " $2 ": " $3 }' "$work/proofs.txt" | head -20
echo "redundant proof: FAIL"
exit 1
