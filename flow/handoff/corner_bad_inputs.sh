#!/usr/bin/env bash
# The corner check must fail on views with a shape in the corner that the chip gives the
# MAC controller's memories, and on an outline whose notch is short of it, naming the
# fault; and pass on the same small GDS without the bad shape.
# Usage: flow/handoff/corner_bad_inputs.sh HANDOFF_LEF WORK_DIR
set -uo pipefail
lef=$1
work=$2
cases=tests/cases/handoff
failed=0
mkdir -p "$work"

expect() {
  local name=$1 want=$2 fault=$3 output status
  shift 3
  output=$(python3 scripts/corner_check.py "$@" 2>&1)
  status=$?
  if [ "$want" = fail ] && [ $status -eq 0 ]; then
    echo "corner check, $name: passed on a bad input"
    failed=1
  elif [ "$want" = pass ] && [ $status -ne 0 ]; then
    echo "corner check, $name: failed on a good input"
    echo "$output"
    failed=1
  elif ! grep -qF -- "$fault" <<<"$output"; then
    echo "corner check, $name: did not print '$fault'"
    echo "$output"
    failed=1
  else
    echo "corner check, $name: $want as it should: $(grep -F -- "$fault" <<<"$output" | head -1 | sed 's/^ *//')"
  fi
}

# Release 1.3's LEF: the notch-edge pins and the obstructions reach 0.97 um into the corner
expect "release 1.3's LEF" fail "lies in the corner" --lef release/1.3/rxsec.lef
# Release 1.3's die outline
expect "release 1.3's outline" fail "less than 78.732" --def $cases/notch_short.def
# This layout's LEF with one M3 obstruction added in the corner
if [ -s "$lef" ]; then
  sed '0,/^  OBS/s//  OBS\n    LAYER M3 ;\n      RECT 200 150 201 151 ;/' "$lef" > "$work/obs_in_corner.lef"
  expect "LEF with an obstruction in the corner" fail "obstruction on M3 (200 150 201 151) lies in the corner" \
    --lef "$work/obs_in_corner.lef"
else
  echo "corner check: the layout's LEF $lef is missing"
  failed=1
fi
# A small GDS with one M3 box in the corner, and the same without it
if python3 $cases/corner_gds.py "$work/corner_shape.gds" && python3 $cases/corner_gds.py "$work/corner_clean.gds" --clean; then
  expect "GDS with a box in the corner" fail "1 shapes on layer 30/0 lie in the corner" --gds "$work/corner_shape.gds"
  expect "the same GDS without it" pass "0 faults" --gds "$work/corner_clean.gds"
else
  echo "corner check: the GDS cases could not be written"
  failed=1
fi
exit $failed
