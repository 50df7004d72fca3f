#!/bin/bash
set -euo pipefail
work=$(realpath -m "$1")
netlist=$(realpath "$2")
stages=$(realpath "$3")
lanes=$4
shift 4
rtl=()
for file in "$@"; do rtl+=("$(realpath "$file")"); done

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for tag in LVT RVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib")
  for group in SIMPLE AO OA; do libs+=("$lib_dir/asap7sc7p5t_${group}_${tag}_SS_nldm_211120.lib.gz"); done
  libs+=("$lib_dir/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz")
done
libs+=("$lib_dir/fakeram_256x64.lib")

# eqcheck wants its inputs one folder below its own, off any symbolic link
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done
parameter=()
if [ -n "$lanes" ]; then parameter=(-G "LANES=$lanes"); fi
for name in ${RDR_DEFINES:-}; do parameter+=(-D "$name"); done
gatesyn ref --top rdr "${lib_args[@]}" "${parameter[@]}" --remove-port scan_out \
  --findings in/findings.txt -o in/ref.v "${rtl[@]}" > ref.log 2>&1

# scan outputs are not compared: the copy keeps them as plain wires
python3 - "$netlist" in/net.v <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"(\bmodule\s+rdr\s*\()([^;]*?)\);", lambda m: m.group(1) + re.sub(r",?\s*\bscan_out\b", "", m.group(2)) + ");", text, count=1, flags=re.S)
text, count = re.subn(r"\boutput\s+(\[15:0\]\s+)?scan_out\s*;", r"wire \1scan_out;", text, count=1)
if count != 1:
    sys.exit("no scan_out port in the netlist")
open(sys.argv[2], "w").write(text)
PY
cp -r "$stages" in/stages

x_rule=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' in/findings.txt; then x_rule=dont_care; fi
quoted=$(printf "'%s', " "${libs[@]}")
cat > job.yaml <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'rdr'
verilog_design2_top: 'rdr'
liberty_files: [${quoted%, }]
mode: replace
golden_x: $x_rule
coarse_cells: true
clock: ['clk', 'cfg_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: 8
budget_wall_s: 1200
report_json: report.json
log_file: eqcheck.log
YAML
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
  echo "equivalence: exit $status, see $work/run.log" >&2
  exit 1
fi
echo "equivalence: proved"
