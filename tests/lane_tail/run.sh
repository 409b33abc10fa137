#!/usr/bin/env bash
# CCMP-128 tail: the lane bench alone, then the top-level sweep, in Verilator from the project root
set -euo pipefail
cd "$(dirname "$0")/../.."

build=build/lane_tail${DESIGN_JSON:+_$(basename "$DESIGN_JSON" .json)}
mkdir -p "$build"
sources=$(python3 -c 'import json, os; print(" ".join(json.load(open(os.environ.get("DESIGN_JSON", "design.json")))["files"]))')

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
  --top rxsec_lane_tail_tb -Mdir "$build" -o rxsec_lane_tail_tb -y rtl \
  sim/asap7_cells.v sim/fakeram_256x64.v sim/fakeram_256x128.v $sources \
  tests/lane_tail/rxsec_lane_tail_tb.sv > "$build/build.log" 2>&1 || {
  tail -20 "$build/build.log"
  echo "lane tail: build failed"
  exit 1
}

"$build/rxsec_lane_tail_tb" | tee "$build/run.log"
tail -5 "$build/run.log" | grep -q "^BENCH PASS$" || { echo "lane tail: FAIL"; exit 1; }

# The bench must fail with either end of the key copy write window one cycle later or
# two earlier. No write can land three cycles before the request or three before done,
# since it would delay the request or done, so a lead of 3 or an end of 4 counts the same.
negative() {
  local name=$1 message=$2
  shift 2
  "$build/rxsec_lane_tail_tb" "$@" > "$build/$name.log" 2>&1 || true
  if grep -q "$message" "$build/$name.log"; then
    echo "lane tail $name: fails, as it should: $(grep -B1 '^BENCH FAIL' "$build/$name.log" | head -1)"
  else
    echo "lane tail $name: FAIL: $(grep -B1 'BENCH' "$build/$name.log" | head -2 | tr '\n' ' ')"
    exit 1
  fi
}
negative negative-lead-1 "in the window, above" +key_write_lead=1
negative negative-lead-4 "one of them added nothing" +key_write_lead=4
negative negative-end-2 "one of them added nothing" +key_window_end=2
negative negative-end-5 "in the window, above" +key_window_end=5

# The same tail at the top level, over receive gaps
tests/lane_tail/sweep.sh
