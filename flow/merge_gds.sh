#!/usr/bin/env bash
# Streams the final DEF to GDS with the platform's layer map, and merges the cells' layouts
# into it by the flow's KLayout script. The SRAMs have no layout in the kit, so they stay
# empty cells (their LEF abstract is what sign-off holds them to).
# Environment: BUILD_DIR, FLOW_HOME
set -euo pipefail
build=$BUILD_DIR
platform=$FLOW_HOME/platforms/asap7

read -r -a lefs <<<"$(tclsh <<<'source flow/settings.tcl; puts [concat $tech_lef $cell_lefs $macro_lefs]')"
read -r -a gds <<<"$(tclsh <<<'source flow/settings.tcl; puts [lmap vt $vt_flavours { string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds }]')"
design=$(tclsh <<<'source flow/settings.tcl; puts $design')

python3 "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
  --output "$build/klayout.lyt" --lef-files "${lefs[@]}" --reference-dir "$build"

GDS_ALLOW_EMPTY='fakeram_.*' klayout -zz -rd design_name="$design" -rd in_def="$build/final.def" \
  -rd in_files="${gds[*]}" -rd seal_file= -rd out_file="$build/final.gds" \
  -rd tech_file="$build/klayout.lyt" -rd layer_map= -r "$FLOW_HOME/util/def2stream.py"
