#!/usr/bin/env bash
# Equivalence of the current RTL's synthesized netlist to a release's, with eqcheck.
# Environment: BUILD_DIR (current synthesis), RELEASE_BUILD (the release's synthesis),
# FLOW_HOME. Only exit 0 passes.
set -euo pipefail

build=$(realpath "$BUILD_DIR")
release=$(realpath "$RELEASE_BUILD")
work=$build/equivalence_release
rm -rf "$work"
mkdir -p "$work/in"

read -r -a cell_libs <<<"$(tclsh <<<'source flow/settings.tcl; puts [lsearch -all -inline -not -glob $libs(slow) *fakeram*]')"
read -r -a macro_libs <<<"$(tclsh <<<'source flow/settings.tcl; puts $macro_libs')"

# The release's RTL gives only the SRAM boxes; both sides are netlists
gatesyn ref --top rxsec $(printf -- '--lib %s ' "${cell_libs[@]}" "${macro_libs[@]}") \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $RELEASE_RTL_FILES
cp "$release/synth/rxsec.v" "$work/in/release.v"
cp "$build/synth/rxsec.v" "$work/in/current.v"
cp -r "$build/synth/stages" "$work/in/stages"
sha256sum "$work/in/release.v" "$work/in/current.v"

quoted() { local item list=""; for item in "$@"; do list+="${list:+, }'$item'"; done; echo "[$list]"; }
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/release.v', 'in/ref.v.boxes']
  - ['in/current.v', 'in/ref.v.boxes']
verilog_design1_top: 'rxsec'
verilog_design2_top: 'rxsec'
liberty_files: $(quoted "${cell_libs[@]}" "${macro_libs[@]}")
mode: settled
golden_x: free
coarse_cells: true
clock: ['clk', 'reg_clk']
control_rule: off
hints: ['in/stages']
threads: 4
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
eqcheck --config job.yaml
