#!/bin/sh
set -e
netlist="$1"
stages="$2"
mkdir -p "$3"
work=$(realpath "$3")
shift 3
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
liberty=""
for vt in RVT LVT SLVT; do
    liberty="$liberty $libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
    liberty="$liberty $libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
    liberty="$liberty $libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
    liberty="$liberty $libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
    liberty="$liberty $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
done
liberty="$liberty $libs/fakeram_256x128.lib $libs/fakeram_256x64.lib"

# eqcheck takes no input in its working folder and no path through a link
rm -rf "$work/ref" "$work/net" "$work/stages"
mkdir -p "$work/ref" "$work/net"
cp -r "$stages" "$work/stages"

lib_words=""
for lib in $liberty; do
    lib_words="$lib_words --lib $lib"
done
gatesyn ref --top sge $lib_words --remove-port scan_out \
    --findings "$work/ref/findings.txt" -o "$work/ref/ref.v" "$@" > "$work/ref.log" 2>&1

# the chains drive scan_out only after stitching, so the port leaves both designs
python3 - "$netlist" "$work/net/sge.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(");", 1)
head = re.sub(r",\s*scan_out\b", "", head)
body = re.sub(r"\boutput\s+\[7:0\]\s+scan_out;", "wire [7:0] scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + ");" + body)
PY

# where the rtl leaves a value open, the netlist may take any value there
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/ref/findings.txt"; then
    golden_x=dont_care
fi

lib_list=$(echo $liberty | sed "s/ /', '/g")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/sge.v', 'ref/ref.v.boxes']
verilog_design1_top: sge
verilog_design2_top: sge
liberty_files: ['$lib_list']
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [clk]
control_rule: off
constants: {scan_en: 0}
hints: [stages]
report_json: report.json
log_file: eqcheck.log
budget_wall_s: 900
threads: ${THREADS:-4}
JOB

cd "$work"
eqcheck --config job.yaml
