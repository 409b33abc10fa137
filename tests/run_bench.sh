#!/usr/bin/env bash
# Builds the top-level testbench and runs every run that design.json lists, in Verilator
# and in the four-state simulator (tools/four_state_sim.sh). One line per run; exits 1 if any run fails.
# Usage: tests/run_bench.sh [verilator|four-state ...] [-- NAME_FILTER]
# DESIGN_JSON names another design description to read; its bench defines are passed to
# both simulators, and it builds in a folder of its own.
set -uo pipefail
cd "$(dirname "$0")/.."

simulators=()
filter=""
while [ $# -gt 0 ]; do
  case "$1" in
    --) filter="${2:-}"; shift $# ;;
    *) simulators+=("$1"); shift ;;
  esac
done
[ ${#simulators[@]} -eq 0 ] && simulators=(verilator four-state)

design_json=${DESIGN_JSON:-design.json}
build=build/bench
[ "$design_json" != design.json ] && build=build/bench-$(basename "$design_json" .json)
mkdir -p "$build"

# Sources, top and runs as design.json gives them
python3 - "$build" "$design_json" <<'EOF' || exit 1
import json, sys
design = json.load(open(sys.argv[2]))
bench = design["bench"]
build = sys.argv[1]
models = ["sim/asap7_cells.v", "sim/fakeram_256x64.v", "sim/fakeram_256x128.v"]
# Monitors that name modules inside the block, which sign-off's bench may not do
monitors = ["tb/rxsec_lane_tail_monitor.sv"]


# Defines as a list of NAME=VALUE or a table, as sign-off takes them
def defines(table):
    value = table.get("defines") or []
    return [f"{name}={text}" for name, text in value.items()] if isinstance(value, dict) else list(value)


# Both simulators read +define+ in a file list
options = [f"+define+{define}" for define in defines(design) + defines(bench)]
with open(f"{build}/sources.f", "w") as f:
    f.write("\n".join(options + models + design["files"] + bench["files"] + monitors) + "\n")
with open(f"{build}/top", "w") as f:
    f.write(bench["top"] + "\n")
with open(f"{build}/runs", "w") as f:
    f.write("\n".join(bench["plusargs"]) + "\n")
with open(f"{build}/period", "w") as f:
    f.write(f'{design["clocks"][0]["period_ns"]}\n')
EOF
top=$(cat "$build/top")
period=$(cat "$build/period")
mapfile -t runs < "$build/runs"

failed=0
total=0
for simulator in "${simulators[@]}"; do
  log_dir="$build/$simulator"
  mkdir -p "$log_dir"

  case "$simulator" in
    verilator)
      if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
           --top "$top" -Mdir "$log_dir/obj" -o "$top" -f "$build/sources.f" \
           > "$log_dir/build.log" 2>&1; then
        tail -20 "$log_dir/build.log"
        echo "verilator: build FAIL"
        failed=$((failed + 1))
        continue
      fi
      ;;
    four-state) ;;
    *) echo "unknown simulator $simulator"; exit 1 ;;
  esac

  for run in "${runs[@]}"; do
    [ -n "$filter" ] && [[ "$run" != *"$filter"* ]] && continue
    # Named as sign-off names it, a case's folder left out
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g; s/=[^,]*\//=/g')
    log="$log_dir/$name.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    case "$simulator" in
      verilator)
        timeout 600 "$log_dir/obj/$top" $run "+period_ns=$period" > "$log" 2>&1 ;;
      four-state)
        timeout 1800 tools/four_state_sim.sh "$build/sources.f" "$top" $run "+period_ns=$period" \
          > "$log" 2>&1 ;;
    esac
    status=$?
    seconds=$(awk "BEGIN { print $(date +%s.%N) - $start }")
    last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | grep -v '^FIGURE lane_tail ' | tail -1)
    figures=$(grep '^FIGURE ' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
    total=$((total + 1))
    if [ "$last" = "BENCH PASS" ] && [ "$status" -eq 0 ] && ! grep -q "BENCH FAIL" "$log"; then
      printf '%-10s %-32s PASS %6.1f s  %s\n' "$simulator" "$name" "$seconds" "$figures"
    else
      reason=$(grep -B1 "BENCH FAIL" "$log" | head -1)
      [ -z "$reason" ] && reason="$last (exit $status)"
      printf '%-10s %-32s FAIL %6.1f s  %s\n' "$simulator" "$name" "$seconds" "$reason"
      failed=$((failed + 1))
    fi
  done
done

echo "$((total - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
