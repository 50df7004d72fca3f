#!/bin/bash
# eqcheck of a layout's netlist against a synthesis, registers paired by
# name: stop_compare.sh WORK GOLDEN.v CANDIDATE.v NEW_REGISTER SPARE
# The spare flip-flop that carries the new register (the first by name with
# SPARE "first", before the ECO) takes its name in a copy of the candidate. The other spare flip-flops have no partner and would
# leave the check without an answer: their D is tied and their QN goes to a
# scan input alone, which scan_en held at 0 never reads, so the copy drives
# those nets low in their place. Writes WORK/points.txt, the compare points
# that differ.
set -euo pipefail
work=$(realpath -m "$1")
golden=$(realpath "$2")
candidate=$(realpath "$3")
register=$4
spare=$5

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
python3 - "$golden" in/golden.v "$candidate" in/candidate.v "$register" "$spare" <<'PY'
import re, sys
golden, golden_out, candidate, candidate_out, register, spare = sys.argv[1:]

def plain_scan_out(text):
    text = re.sub(r"(\bmodule\s+rdr\s*\()([^;]*?)\);",
                  lambda m: m.group(1) + re.sub(r",?\s*\bscan_out\b", "", m.group(2)) + ");", text, count=1, flags=re.S)
    text, count = re.subn(r"\boutput\s+(\[15:0\]\s+)?scan_out\s*;", r"wire \1scan_out;", text, count=1)
    if count != 1:
        sys.exit("no scan_out port in a netlist")
    return text

open(golden_out, "w").write(plain_scan_out(open(golden).read()))
text = plain_scan_out(open(candidate).read())
readers = {}
outputs = {}
for cell in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
    for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", cell.group(3)):
        if pin == "Y":
            outputs[cell.group(2)] = net.strip()
        elif pin != "QN":
            readers.setdefault(net.strip(), []).append((cell.group(1), cell.group(2), pin))

def scan_only(net):
    # read by scan inputs alone, through the chains' delay cells, buffers
    # and the inverter pairs that repair puts on long scan nets
    for master, name, pin in readers.get(net, []):
        if pin == "SI":
            continue
        if not (master.startswith(("HB", "BUF", "INV")) and pin == "A" and scan_only(outputs[name])):
            return False
    return True

if spare == "first":
    spare = sorted(re.findall(r"^\s*SDFHx1_ASAP7_75t_L\s+(spare_x\d+y\d+_ff\d+)\s*\(", text, re.M))[0]

def unused_spare(match):
    name, body = match.group(1), match.group(2)
    if name == spare:
        return match.group(0).replace(name, "\\" + register + " ", 1)
    qn = re.search(r"\.QN\(([^()]*)\)", body).group(1).strip()
    if not scan_only(qn):
        sys.exit(f"spare flip-flop {name} drives more than a scan input")
    return f" assign {qn} = 1'b0;"

text, count = re.subn(r"^\s*SDFHx1_ASAP7_75t_L\s+(spare_x\d+y\d+_ff\d+)\s*\((.*?)\);", unused_spare, text, flags=re.M | re.S)
if spare != "-" and register not in text:
    sys.exit(f"no cell {spare} in the candidate")
print(f"candidate: {count} spare flip-flops, {spare} named {register}")
open(candidate_out, "w").write(text)
PY

quoted=$(printf "'%s', " "${libs[@]}")
cat > job.yaml <<YAML
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: 'rdr'
verilog_design2_top: 'rdr'
liberty_files: [${quoted%, }]
registers: paired
clock: ['clk', 'cfg_clk']
control_rule: off
constants: {scan_en: 0}
threads: 8
max_reported_differences: 64
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
YAML
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E "Verdict|points that differ" run.log | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //'
python3 - report.json points.txt <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
points = [entry["golden"] for entry in (report.get("diagnosis") or {}).get("failing", [])]
open(sys.argv[2], "w").write("".join(point + "\n" for point in points))
PY
echo "eqcheck exit $status"
exit $status
