#!/usr/bin/env bash
# The LEF check must fail on each bad abstract in tests/cases/handoff, and name the fault
# that was planted there.
# Usage: flow/handoff/lef_bad_inputs.sh LAYOUT.def
set -uo pipefail
def_file=$1
cases=tests/cases/handoff
failed=0

expect_fault() {
  local lef=$cases/$1 fault=$2 output
  if [ ! -s "$lef" ]; then
    echo "LEF check, $1: bad input missing"
    failed=1
    return
  fi
  output=$(python3 scripts/lef_check.py "$lef" "$def_file")
  if [ $? -eq 0 ]; then
    echo "LEF check, $1: passed on a bad input"
    failed=1
  elif ! grep -qF -- "$fault" <<<"$output"; then
    echo "LEF check, $1: failed without naming the fault ($fault)"
    echo "$output"
    failed=1
  else
    echo "LEF check, $1: fails as it should: $(grep -F -- "$fault" <<<"$output" | head -1)"
  fi
}

expect_fault pin_moved.lef "pin reg_req: shapes differ"
expect_fault obs_over_notch.lef "outside the outline (over the notch)"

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
