#!/usr/bin/env bash
# Clock gating bench on the RTL and on two copies with one gate's test enable tied high
# Usage: tests/gating/mutants.sh BUILD_DIR
set -uo pipefail
[ $# -eq 1 ] || { echo "usage: $0 BUILD_DIR"; exit 2; }
build=$(realpath -m "$1")
cd "$(dirname "$0")/../.."
root=$PWD

period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') || exit 1
mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ ${#rtl_files[@]} -gt 0 ] || { echo "design.json lists no files"; exit 1; }
tests=(vectors_r8 interleave)

# Copy of rtl/ with one variant's edit. Each edit must match exactly once.
make_copy() {
  local variant=$1 copy=$2
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$root/rtl" "$copy/" || return 1
  python3 - "$variant" "$copy/rtl" <<'PY'
import sys

variant, rtl = sys.argv[1], sys.argv[2]


def edit(name, old, new):
    path = f"{rtl}/{name}"
    text = open(path).read()
    if text.count(old) != 1:
        sys.exit(f"{variant}: {name} holds {text.count(old)} copies of {old!r}, expected one")
    open(path, "w").write(text.replace(old, new))


if variant == "lane1_test_enable":
    edit("rxsec_lane.sv", "module rxsec_lane\n  import rxsec_pkg::*;\n(",
         "module rxsec_lane\n  import rxsec_pkg::*;\n#(parameter bit GATE_TEST_STUCK = 1'b0)\n(")
    edit("rxsec_lane.sv", "rxsec_clock_gate u_clock_gate (\n    .clk         (clk),\n"
         "    .enable      (rst | rst_q | busy | done | issue_valid | key_we),\n"
         "    .test_enable (scan_en),",
         "rxsec_clock_gate u_clock_gate (\n    .clk         (clk),\n"
         "    .enable      (rst | rst_q | busy | done | issue_valid | key_we),\n"
         "    .test_enable (GATE_TEST_STUCK ? 1'b1 : scan_en),")
    edit("rxsec.sv", "    rxsec_lane u_lane (", "    rxsec_lane #(.GATE_TEST_STUCK(lane == 1)) u_lane (")
elif variant == "bank3_test_enable":
    edit("rxsec_staging.sv", "      .enable      (access),\n      .test_enable (scan_en),",
         "      .enable      (access),\n      .test_enable (bank == 3 ? 1'b1 : scan_en),")
elif variant != "rtl":
    sys.exit(f"unknown variant {variant}")
PY
  [ $? -eq 0 ] || return 1
  if [ "$variant" != rtl ] && diff -rq "$root/rtl" "$copy/rtl" > /dev/null; then
    echo "$variant: copy equals rtl/"
    return 1
  fi
}

# Builds the bench on one copy and runs every test. Prints one line a test and sets
# result[test] to PASS, FAIL or ERROR (no verdict).
declare -A result
declare -A reason
build_and_run() {
  local variant=$1 dir=$build/$1
  make_copy "$variant" "$dir" || return 1
  {
    printf '%s\n' sim/asap7_cells.v sim/fakeram_256x64.v sim/fakeram_256x128.v
    printf '%s\n' "${rtl_files[@]}" | sed "s#^rtl/#$dir/rtl/#"
    echo tb/rxsec_gating_tb.sv
  } > "$dir/sources.f"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
       --top rxsec_gating_tb -Mdir "$dir/obj" -o rxsec_gating_tb -f "$dir/sources.f" \
       > "$dir/build.log" 2>&1; then
    tail -20 "$dir/build.log"
    echo "$variant: build failed"
    return 1
  fi
  local test log status last
  for test in "${tests[@]}"; do
    log=$dir/$test.log
    timeout 300 "$dir/obj/rxsec_gating_tb" "+test=$test" "+period_ns=$period" > "$log" 2>&1
    status=$?
    last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
    reason[$variant,$test]=$(grep -B1 '^BENCH FAIL' "$log" | head -1)
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log"; then
      result[$variant,$test]=PASS
    elif [ "$status" -eq 0 ] && [ "$last" = "BENCH FAIL" ]; then
      result[$variant,$test]=FAIL
    else
      result[$variant,$test]=ERROR
      reason[$variant,$test]="exit $status, last line: $last"
    fi
    printf '%-18s %-11s %-5s %s\n' "$variant" "$test" "${result[$variant,$test]}" "${reason[$variant,$test]}"
  done
}

# Verdicts. A mutant counts as caught only when a run fails on the clock it broke.
failed=0
declare -A expected=([lane1_test_enable]="lane 1 clock ran" [bank3_test_enable]="staging bank 3 clock ran")
for variant in rtl lane1_test_enable bank3_test_enable; do
  build_and_run "$variant" || { failed=1; continue; }
  caught=0
  for test in "${tests[@]}"; do
    case "$variant,${result[$variant,$test]}" in
      rtl,PASS) ;;
      rtl,*) failed=1 ;;
      *,FAIL) [[ "${reason[$variant,$test]}" == *"${expected[$variant]}"* ]] && caught=1 ;;
      *,ERROR) failed=1 ;;
    esac
  done
  if [ "$variant" != rtl ] && [ "$caught" -eq 0 ]; then
    echo "$variant: not caught"
    failed=1
  fi
done

if [ "$failed" -eq 0 ]; then
  echo "gating mutants: PASS"
else
  echo "gating mutants: FAIL"
fi
exit $failed
