#!/usr/bin/env bash
# The wrapper check must fail where the fast model carries the slow corner's arcs, as it
# does when a model is written with several corners loaded.
# Usage: flow/handoff/wrapper_bad_input.sh HANDOFF NETLIST SIGNOFF_TIMING
set -uo pipefail
design=${DESIGN:-rxsec}
handoff=$(realpath "$1")
bad=$handoff/bad_fast_model
rm -rf "$bad"
mkdir -p "$bad"
for item in libs ${design}_func.sdc ${design}_SS.lib ${design}_TT.lib; do
  ln -s "$handoff/$item" "$bad/$item"
done
ln -s "$handoff/check_timing" "$bad/timing"
ln -s "$handoff/${design}_SS.lib" "$bad/${design}_FF.lib"
output=$(python3 scripts/handoff_wrapper_check.py --handoff "$bad" --design "$design" --netlist "$2" --signoff-timing "$3")
status=$?
if [ $status -eq 0 ]; then
  echo "wrapper check, slow arcs in the fast model: passed on a bad input"
  exit 1
elif ! grep -q "^FF .*output hold .*FAIL" <<<"$output"; then
  echo "wrapper check, slow arcs in the fast model: failed without flagging FF output hold"
  echo "$output"
  exit 1
fi
echo "wrapper check, slow arcs in the fast model: fails as it should: $(grep "^FF .*output hold" <<<"$output")"
