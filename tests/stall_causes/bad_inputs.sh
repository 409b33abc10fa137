#!/usr/bin/env bash
# The bench's stall cause check on a copy of rtl/ with three faults, each switched on by a
# plusarg of its own, against the same copy with none. The copy passes only with no fault,
# and each fault must fail its run with a stall that shows no cause.
# Usage: tests/stall_causes/bad_inputs.sh BUILD_DIR
set -uo pipefail
[ $# -eq 1 ] || { echo "usage: $0 BUILD_DIR"; exit 2; }
build=$(realpath -m "$1")
cd "$(dirname "$0")/../.."
root=$PWD

period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') || exit 1
mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ ${#rtl_files[@]} -gt 0 ] || { echo "design.json lists no files"; exit 1; }

# Runs as design.json gives them
declare -A runs
while IFS=' ' read -r name plusargs; do
  runs[$name]=$plusargs
done < <(python3 - <<'PY'
import json
for entry in json.load(open("design.json"))["bench"]["plusargs"]:
    test = entry.split()[0].split("=", 1)[1].split("/")[-1]
    print(test, entry)
PY
)
for name in maxmpdu r6 interleave; do
  [ -n "${runs[$name]:-}" ] || { echo "design.json has no $name run"; exit 1; }
done

# Faults in the parser: room judged with 300 words held back, the zero fill of a cut MPDU
# at half rate, and every MPDU waiting while a job waits for a lane
copy=$build/rtl_copy
rm -rf "$copy"
mkdir -p "$copy"
cp -r "$root/rtl" "$copy/" || exit 1
python3 - "$copy/rtl/rxsec_header_parser.sv" <<'PY' || exit 1
import sys

path = sys.argv[1]
text = open(path).read()


def edit(old, new):
    global text
    if text.count(old) != 1:
        sys.exit(f"{path} holds {text.count(old)} copies of {old!r}, expected one")
    text = text.replace(old, new)


edit("  logic             room;\n",
     "  logic             room;\n"
     "  bit               fault_room = $test$plusargs(\"fault_room\");\n"
     "  bit               fault_fill = $test$plusargs(\"fault_fill\");\n"
     "  bit               fault_lane = $test$plusargs(\"fault_lane\");\n"
     "  logic             fill_skip = 1'b0;\n"
     "  always_ff @(posedge clk) fill_skip <= !fill_skip;\n")
edit("room <= write_ptr - free_ptr < PTR_W'(STAGING_WORDS - 1);",
     "room <= write_ptr - free_ptr < PTR_W'(STAGING_WORDS - (fault_room ? 300 : 1));")
edit("&& (ended || (head_valid && (!need_next || head.last || next_valid)));",
     "&& (ended ? !(fault_fill && fill_skip) : (head_valid && (!need_next || head.last || next_valid)));")
edit("&& !(decide_decrypt && job_pending);",
     "&& !((decide_decrypt || fault_lane) && job_pending);")
open(path, "w").write(text)
PY

{
  printf '%s\n' sim/asap7_cells.v sim/fakeram_256x64.v sim/fakeram_256x128.v
  printf '%s\n' "${rtl_files[@]}" | sed "s#^rtl/#$copy/rtl/#"
  echo tb/rxsec_tb.sv
} > "$build/sources.f"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
     --top rxsec_tb -Mdir "$build/obj" -o rxsec_tb -f "$build/sources.f" > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "stall causes: build failed"
  exit 1
fi

# One run; prints PASS, FAIL with its reason, or ERROR
failed=0
check() {
  local fault=$1 test=$2 expect=$3 log status last reason verdict
  log=$build/${fault:-none}_$test.log
  # shellcheck disable=SC2086
  timeout 300 "$build/obj/rxsec_tb" ${runs[$test]} ${fault:+"+$fault"} "+period_ns=$period" > "$log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
  reason=$(grep -B1 '^BENCH FAIL' "$log" | head -1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log"; then
    verdict=PASS
  elif [ "$status" -eq 0 ] && [ "$last" = "BENCH FAIL" ]; then
    verdict=FAIL
  else
    verdict=ERROR
    reason="exit $status, last line: $last"
  fi
  printf '%-11s %-11s %-5s %s\n' "${fault:-no fault}" "$test" "$verdict" "$reason"
  if [ "$expect" = PASS ] && [ "$verdict" != PASS ]; then
    failed=1
  elif [ "$expect" = FAIL ] && { [ "$verdict" != FAIL ] || [[ "$reason" != *"no stall cause in sight"* ]]; }; then
    echo "${fault}: not caught by the stall cause check"
    failed=1
  fi
}

for test in maxmpdu r6 interleave; do
  check "" "$test" PASS
done
check fault_room maxmpdu FAIL
check fault_fill r6 FAIL
check fault_lane interleave FAIL

if [ "$failed" -eq 0 ]; then
  echo "stall cause faults: PASS"
else
  echo "stall cause faults: FAIL"
fi
exit $failed
