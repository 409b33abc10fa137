#!/usr/bin/env bash
# Equivalence of the final netlist to the RTL with eqcheck.
# Environment: BUILD_DIR, FLOW_HOME, RTL_FILES; DESIGN names the top (rxsec). Only exit 0
# passes.
set -euo pipefail
top=${DESIGN:-rxsec}

# eqcheck refuses paths through a link and inputs in its own folder
build=$(realpath "$BUILD_DIR")
work=$build/equivalence
rm -rf "$work"
mkdir -p "$work/in"

read -r -a cell_libs <<<"$(tclsh <<<'source flow/settings.tcl; puts [lsearch -all -inline -not -glob $libs(slow) *fakeram*]')"
read -r -a macro_libs <<<"$(tclsh <<<'source flow/settings.tcl; puts $macro_libs')"

# Reference: the RTL as word-level cells, SRAMs as boxes. Scan shifting is held off, so the
# scan outputs, which the RTL ties low, leave both sides.
gatesyn ref --top "$top" $(printf -- '--lib %s ' "${cell_libs[@]}" "${macro_libs[@]}") \
  --remove-port 'scan_out' --findings "$work/in/findings.txt" -o "$work/in/ref.v" $RTL_FILES
python3 - "$build/final.v" "$work/in/final.v" <<'EDIT'
import re, sys
text = open(sys.argv[1]).read()
end = text.index(");")
header = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", text[:end])
body = re.sub(r"^(\s*)output (\[\d+:0\] )?scan_out;", r"\1wire \2scan_out;", text[end:], count=1, flags=re.M)
if header == text[:end] or body == text[end:]:
    sys.exit("scan_out not found in the netlist's ports")
open(sys.argv[2], "w").write(header + body)
EDIT
cp -r "$build/synth/stages" "$work/in/stages"

# Registers are matched by behaviour (mode settled): a job that pairs them by name finds
# no partner for most of them, since the reference names arrays and words otherwise.
quoted() { local item list=""; for item in "$@"; do list+="${list:+, }'$item'"; done; echo "[$list]"; }
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/final.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $(quoted "${cell_libs[@]}" "${macro_libs[@]}")
mode: settled
golden_x: free
coarse_cells: true
clock: ['clk', 'reg_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: 4
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
eqcheck --config job.yaml
