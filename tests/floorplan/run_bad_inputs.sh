#!/usr/bin/env bash
# Feeds the floorplan check a placed design with one SRAM flipped to MX, the same with
# release 1.3's outline and, apart, the flow's settings with signals up to M8. Each run must fail with its own miss.
# Needs a placed design: make place (BUILD selects the build folder).
set -uo pipefail
cd "$(dirname "$0")/../.."
build=${BUILD:-build/flow}
work=$build/tests/floorplan
mkdir -p "$work"
[ -f "$build/place.def" ] || { echo "no $build/place.def: run make place first"; exit 1; }
layout=$(make -s --no-print-directory -f tools/tools.mk -f - <<<'print: ; @echo $(LAYOUT)' print)

failed=0
expect_miss() {
  local name=$1 pattern=$2 log=$work/$1.log
  shift 2
  env BUILD_DIR="$build" "$@" $layout scripts/check_floorplan.tcl > "$log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q "^MISS .*$pattern" "$log"; then
    echo "$name: check failed as it should ($(grep -m1 "^MISS" "$log"))"
  else
    echo "$name: FAIL, the check gave exit $status without the miss '$pattern' (see $log)"
    failed=1
  fi
}

# A staging bank flipped about the x axis
sed -E '0,/(u_staging[^ ]* fakeram_256x64 \+ FIXED \([^)]*\)) (N|FN) ;/s//\1 FS ;/' \
  "$build/place.def" > "$work/flipped.def"
expect_miss flipped_sram "stands MX" DEF_FILE="$work/flipped.def"

# The notch's horizontal edge 1.08 um higher, as release 1.3 had it (44.4% of the height)
sed -E '0,/^DIEAREA .*$/s//DIEAREA ( 0 0 ) ( 0 174960 ) ( 157464 174960 ) ( 157464 97200 ) ( 262440 97200 ) ( 262440 0 ) ;/' \
  "$build/place.def" > "$work/short_notch.def"
expect_miss short_notch "short of 0.40 by 0.45" DEF_FILE="$work/short_notch.def"

# Signals allowed onto the mesh layers
printf 'source %s\nset signal_layers M2-M8\n' "${FLOW_SETTINGS:-flow/settings.tcl}" > "$work/settings.tcl"
expect_miss signals_on_m8 "settings route signals up to M8" SETTINGS_FILE="$work/settings.tcl"

exit $failed
