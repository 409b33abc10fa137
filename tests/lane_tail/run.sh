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

# The key copy write bound must fail when it is set one cycle short
"$build/rxsec_lane_tail_tb" +key_write_lead=1 > "$build/negative.log" 2>&1 || true
if grep -q "cycles before the request gave a tail of 24" "$build/negative.log"; then
  echo "lane tail negative: the key copy write bound fails when set one cycle short, as it should"
else
  echo "lane tail negative: FAIL: $(grep -B1 'BENCH' "$build/negative.log" | head -2 | tr '\n' ' ')"
  exit 1
fi

# The same tail at the top level, over receive gaps
tests/lane_tail/sweep.sh
