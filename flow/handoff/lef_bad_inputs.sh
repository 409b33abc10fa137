#!/usr/bin/env bash
# The LEF check must fail on each bad abstract in tests/cases/handoff, and on the layout's
# own LEF with one M8 cover removed or stretched, and name the fault that was planted.
# Usage: flow/handoff/lef_bad_inputs.sh LAYOUT.def LAYOUT.lef WORK_DIR
set -uo pipefail
def_file=$1
lef_file=${2:-}
work=${3:-}
cases=tests/cases/handoff
failed=0

expect_fault() {
  local lef=$1 fault=$2 name output
  name=$(basename "$lef")
  if [ ! -s "$lef" ]; then
    echo "LEF check, $name: bad input missing"
    failed=1
    return
  fi
  output=$(python3 scripts/lef_check.py "$lef" "$def_file")
  if [ $? -eq 0 ]; then
    echo "LEF check, $name: passed on a bad input"
    failed=1
  elif ! grep -qF -- "$fault" <<<"$output"; then
    echo "LEF check, $name: failed without naming the fault ($fault)"
    echo "$output"
    failed=1
  else
    echo "LEF check, $name: fails as it should: $(grep -F -- "$fault" <<<"$output" | head -1 | cut -c1-240)"
  fi
}

expect_fault $cases/pin_moved.lef "pin reg_req: shapes differ"
expect_fault $cases/obs_over_notch.lef "outside the outline (over the notch)"

# The layout's own LEF without its first M8 cover, and with that cover stretched 10 um
# up its strap, over M8 tracks that the mesh leaves open
if [ -n "$lef_file" ] && [ -n "$work" ]; then
  mkdir -p "$work"
  cover=$(awk '/^    LAYER M8 ;$/ { getline; print $2, $3, $4, $5; exit }' "$lef_file")
  if [ -z "$cover" ]; then
    echo "LEF check: the layout's LEF $lef_file has no M8 obstruction"
    failed=1
  else
    read -r x0 y0 x1 y1 <<<"$cover"
    # Every M8 cover dropped, as the abstracts up to release 2.0 were written
    awk '/^    LAYER M8 ;$/ { skip = 1; next } skip && /^      RECT / { next } { skip = 0; print }' \
      "$lef_file" > "$work/pads_open.lef"
    expect_fault "$work/pads_open.lef" "supply shapes of the layout not covered by a pin or an obstruction"
    awk '/^    LAYER M8 ;$/ && !seen { seen = 1; print; getline; next } { print }' "$lef_file" > "$work/cover_removed.lef"
    expect_fault "$work/cover_removed.lef" "($x0 $y0 $x1 $y1)"
    y2=$(awk -v y="$y1" 'BEGIN { printf "%g", y + 10 }')
    awk -v old="RECT $x0 $y0 $x1 $y1 ;" -v new="RECT $x0 $y0 $x1 $y2 ;" \
      '!done && index($0, old) { sub(old, new); done = 1 } { print }' "$lef_file" > "$work/cover_stretched.lef"
    expect_fault "$work/cover_stretched.lef" "obstruction on M8 ($x0 $y0 $x1 $y2) blocks"
  fi
else
  echo "LEF check: no LEF of the layout and no work folder given"
  failed=1
fi

# The comparison with the previous release's pins, on the same moved pin
output=$(python3 scripts/lef_pins.py release/1.3/rxsec.lef $cases/pin_moved.lef)
if [ $? -eq 0 ]; then
  echo "LEF pin comparison, pin_moved.lef: passed on a bad input"
  failed=1
elif ! grep -qF "pin reg_req moved in x" <<<"$output"; then
  echo "LEF pin comparison, pin_moved.lef: failed without naming the fault"
  echo "$output"
  failed=1
else
  echo "LEF pin comparison, pin_moved.lef: fails as it should: $(grep -F "pin reg_req moved in x" <<<"$output")"
fi
exit $failed
