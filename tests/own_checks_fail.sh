#!/usr/bin/env bash
# Each of the project's own checks must fail on a bad input. Runs them on the
# bad inputs in tests/cases/ and fails if any of them passes.
set -uo pipefail
cd "$(dirname "$0")/.."
failed=0

expect_failure() {
  local name=$1
  shift
  if "$@" > /dev/null 2>&1; then
    echo "$name: passed on a bad input"
    failed=1
  else
    echo "$name: fails on its bad input, as it should"
  fi
}

expect_failure "vt mix, SLVT above its ceiling" python3 scripts/vt_mix.py tests/cases/vt_mix/too_much_slvt.def
expect_failure "vt mix, cell of no known flavour" python3 scripts/vt_mix.py tests/cases/vt_mix/unknown_flavour.def
expect_failure "vt mix, missing file" python3 scripts/vt_mix.py tests/cases/vt_mix/missing.def
build=${BUILD:-build/flow}
bad=$build/own_checks_fail
mkdir -p "$bad"

# The testbench's stall cause check, on faults in a copy of the parser
tests/stall_causes/bad_inputs.sh "$bad/stall_causes" || failed=1

# A core that never leaves reset unknown: its control outputs stay unknown
rm -rf "$bad/rtl_copy"
mkdir -p "$bad/rtl_copy"
cp -r rtl "$bad/rtl_copy/"
sed -i 's/    core_rst <= core_rst_early;/    core_rst <= 1'"'"'bx;/' "$bad/rtl_copy/rtl/rxsec.sv"
grep -q "core_rst <= 1'bx;" "$bad/rtl_copy/rtl/rxsec.sv" || { echo "reset check: bad copy not made"; failed=1; }
expect_failure "four-state reset check, core reset unknown" env RTL_ROOT="$bad/rtl_copy" tools/reset_xcheck.sh "$bad/xcheck"

# Throughput floor and stall limit, on one copy of the RTL with the 256-word start window
# and length-error records that take the start check
copy="$bad/throughput_copy"
rm -rf "$copy"
mkdir -p "$copy"
sed 's/localparam int START_WORDS = [0-9]\+;/localparam int START_WORDS = 256;/' rtl/rxsec_config.sv > "$copy/rxsec_config.sv"
sed 's/head\.length_error && tag_available;/head.length_error \&\& tag_available \&\& fits \&\& fits_valid;/' \
  rtl/rxsec_header_parser.sv > "$copy/rxsec_header_parser.sv"
if grep -q "START_WORDS = 256;" "$copy/rxsec_config.sv" && grep -q "tag_available && fits && fits_valid;" "$copy/rxsec_header_parser.sv"; then
  python3 - "$copy" <<'EOF'
import json, sys
copy = sys.argv[1]
design = json.load(open("design.json"))
design["files"] = [f"{copy}/{name[4:]}" if name in ("rtl/rxsec_config.sv", "rtl/rxsec_header_parser.sv") else name
                   for name in design["files"]]
json.dump(design, open(f"{copy}/design.json", "w"), indent=1)
EOF
  expect_failure "throughput floor, 256-word start window" \
    env DESIGN_JSON="$copy/design.json" tests/throughput/run.sh "$copy/run" ccmp128_alternate
  expect_failure "receive stall limit, records that take the start check" \
    env DESIGN_JSON="$copy/design.json" tests/throughput/run.sh "$copy/run" length_error_records
else
  echo "throughput checks: bad copy not made"
  failed=1
fi

# A stitched netlist with the first chain cut at its first scan input
if [ -s "$build/final.v" ]; then
  sed '0,/\.SI(\([^)]*\))/s//.SI(1'"'"'b0)/' "$build/final.v" > "$bad/cut_chain.v"
  expect_failure "scan shift, a chain cut" tools/scan_shift.sh "$bad/cut_chain.v" "$bad/scan"
else
  echo "scan shift: no $build/final.v to cut"
  failed=1
fi

# The placed design's floorplan checks
BUILD="${PLACE_BUILD:-$build}" tests/floorplan/run_bad_inputs.sh || failed=1

exit $failed
