#!/usr/bin/env bash
# Lane-level CCMP-128 tail: builds the lane bench in Verilator and runs it from the project root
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
tail -5 "$build/run.log" | grep -q "^BENCH PASS$"
