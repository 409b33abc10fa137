#!/usr/bin/env bash
# Four-state reset check of the RTL (tests/xcheck): no control output is
# unknown after both resets. Exits non-zero on any failure.
set -euo pipefail
build=${1:-build/xcheck}
mkdir -p "$build"
# RTL_ROOT may name a copy of the repository's RTL, to run the check on it, and
# DESIGN_JSON and DESIGN a derivative
files=$(python3 -c 'import json, os; root = os.environ.get("RTL_ROOT", "."); print(" ".join(os.path.join(root, f) for f in json.load(open(os.environ.get("DESIGN_JSON", "design.json")))["files"]))')
# shellcheck disable=SC2086
timeout 900 poppy sim --threads 4 --timescale 1ns/1ps \
  sim/asap7_cells.v sim/fakeram_256x64.v sim/fakeram_256x128.v $files \
  tests/xcheck/rxsec_xcheck_tb.sv --top rxsec_xcheck_tb -D RXSEC_DUT="${DESIGN:-rxsec}" | tee "$build/xcheck.log"
grep -q '^XCHECK PASS' "$build/xcheck.log"
