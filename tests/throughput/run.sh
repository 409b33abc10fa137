#!/usr/bin/env bash
# Sustained throughput by MPDU length and cipher, from the top-level testbench in Verilator.
# Usage: tests/throughput/run.sh [BUILD_DIR] [NAME_FILTER]
# A case list row with a bp column runs as NAME_bpP with +bp=P, one with a
# min_mpdu_rate column fails below that many MPDU bytes per 1,000 cycles, and one with
# max_stall fails if rx_tready stays low longer than that many cycles.
# MANIFEST names another case list, whose case files lie beside it.
# WATCHDOG_US and TIMEOUT_S bound each run in simulated and in wall-clock time.
# DESIGN_JSON names another design description, whose bench defines the build takes.
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${1:-/var/cache/rxsec/throughput}
filter=${2:-}
watchdog_us=${WATCHDOG_US:-400}
timeout_s=${TIMEOUT_S:-600}
manifest=${MANIFEST:-tests/cases/throughput/cases.csv}
[ -f "$manifest" ] || { echo "no case list $manifest"; exit 1; }
# The bench opens tests/cases/TEST.stim
test_prefix=$(realpath --relative-to=tests/cases "$(dirname "$manifest")")
mkdir -p "$build/logs"

# Sources and clock period as design.json gives them
python3 - "$build" "${DESIGN_JSON:-design.json}" <<'EOF' || exit 1
import json, sys
build, design_file = sys.argv[1], sys.argv[2]
design = json.load(open(design_file))
models = ["sim/asap7_cells.v", "sim/fakeram_256x64.v", "sim/fakeram_256x128.v"]
defines = []
for table in (design, design["bench"]):
    value = table.get("defines") or []
    defines += [f"{name}={text}" for name, text in value.items()] if isinstance(value, dict) else value
with open(f"{build}/sources.f", "w") as f:
    f.write("\n".join([f"+define+{define}" for define in defines] + models + design["files"]
                      + design["bench"]["files"] + ["tests/throughput/lane_monitor.sv"]) + "\n")
with open(f"{build}/top", "w") as f:
    f.write(design["bench"]["top"] + "\n")
with open(f"{build}/period", "w") as f:
    f.write(f'{design["clocks"][0]["period_ns"]}\n')
EOF
top=$(cat "$build/top")
period=$(cat "$build/period")

# Source state, for the run record
files=$(grep -v '^+define+' "$build/sources.f")
{
  echo "commit $(git rev-parse --short HEAD 2>/dev/null || echo unknown)"
  # shellcheck disable=SC2086
  git status --short -- $files 2>/dev/null | sed 's/^/changed /'
  grep '^+define+' "$build/sources.f"
  # shellcheck disable=SC2086
  sha256sum $files
} > "$build/sources.state"
grep '^commit\|^changed' "$build/sources.state"

# Build, again only when a source changed
if cmp -s <(grep -v '^commit\|^changed' "$build/sources.state") "$build/obj/sources.state" \
   && [ -x "$build/obj/$top" ]; then
  echo "verilator: sources unchanged, build kept"
elif verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
     --top "$top" -Mdir "$build/obj" -o "$top" -f "$build/sources.f" \
     > "$build/build.log" 2>&1; then
  grep -v '^commit\|^changed' "$build/sources.state" > "$build/obj/sources.state"
else
  tail -20 "$build/build.log"
  echo "verilator: build FAIL"
  exit 1
fi

results="$build/results.csv"
echo "name,status,lanes,first,last,bytes,cycles,figure,lane_jobs,jobs_by_lane,lane_busy,lane_span,completions,held,longest_hold,engine_busy,releases,latency,latency_max,seconds" > "$results"

# One run a case
failed=0
total=0
while IFS=, read -r case cipher mpdu_bytes _ _ bp floor max_stall; do
  [[ "$case" == \#* || "$case" == name ]] && continue
  name=$case${bp:+_bp$bp}
  [ -n "$filter" ] && [[ "$name" != *"$filter"* ]] && continue
  total=$((total + 1))
  log="$build/logs/$name.log"
  start=$(date +%s.%N)
  timeout "$timeout_s" "$build/obj/$top" "+test=$test_prefix/$case" +throughput "+watchdog_us=$watchdog_us" \
    "+period_ns=$period" ${bp:+"+bp=$bp"} > "$log" 2>&1
  status=$?
  seconds=$(awk "BEGIN { printf \"%.1f\", $(date +%s.%N) - $start }")

  last=$(grep -v '^- \|^LANE \|^STALL \|^REORDER ' "$log" | grep -v '^\s*$' | tail -1)
  stall=$(sed -n 's/^STALL longest \([0-9]\+\) stalled \([0-9]\+\)$/\1/p' "$log")
  reorder=$(sed -n 's/^REORDER completions \([0-9]\+\) held \([0-9]\+\) longest \([0-9]\+\) busy \([0-9]\+\) releases \([0-9]\+\) latency \([0-9]\+\) latency_max \([0-9]\+\)$/\1,\2,\3,\4,\5,\6,\7/p' "$log")
  lanes=$(sed -n 's/^FIGURE lanes \([0-9]\+\)$/\1/p' "$log")
  figure=$(sed -n 's/^FIGURE ccmp_bytes_per_kcycle \([0-9]\+\)$/\1/p' "$log")
  steady=$(sed -n 's/^steady state: packets \([0-9]\+\) to \([0-9]\+\), \([0-9]\+\) payload bytes in \([0-9]\+\) cycles$/\1,\2,\3,\4/p' "$log")

  # Jobs by lane, and busy cycles against all lanes from the first issue to the last done
  occupancy=$(awk '/^LANE .* jobs [0-9]+ busy_cycles [0-9]+ first_issue -?[0-9]+ last_done -?[0-9]+$/ {
                     lanes++; jobs += $4; busy += $6; split_jobs = split_jobs (lanes > 1 ? "/" : "") $4
                     if ($4 > 0 && (first == "" || $8 < first)) first = $8
                     if ($4 > 0 && $10 > last) last = $10 }
                   END { if (lanes) printf "%d,%d,%s,%d,%d", lanes, jobs, split_jobs, busy, lanes * (last - first + 1) }' "$log")

  reason=""
  if [ "$status" -eq 124 ]; then
    reason="hung, stopped after $timeout_s s"
  elif grep -q "BENCH FAIL" "$log"; then
    reason=$(grep -B1 "BENCH FAIL" "$log" | head -1)
  elif [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
    reason="$last (exit $status)"
  elif [ -z "$figure" ] || [ -z "$lanes" ] || [ -z "$steady" ]; then
    reason="no throughput figure in the log"
  elif [ -z "$stall" ]; then
    reason="no stall monitor line in the log"
  elif [ -z "$reorder" ]; then
    reason="no reorder monitor line in the log"
  elif [ "${occupancy%%,*}" != "$lanes" ]; then
    reason="lane monitor lines for ${occupancy%%,*} lanes, not $lanes"
  elif [ -n "$max_stall" ] && [ "$stall" -gt "$max_stall" ]; then
    reason="rx_tready low for $stall cycles, above $max_stall"
  elif [ -n "$floor" ]; then
    # QoS header, security header, MIC and FCS around each payload
    case $cipher in
      ccmp128) overhead=46 ;;
      gcmp256) overhead=54 ;;
      *) overhead="" ;;
    esac
    IFS=, read -r first_packet last_packet payload_sum cycles <<< "$steady"
    if [ -z "$overhead" ]; then
      reason="no MPDU overhead known for cipher $cipher"
    else
      mpdu_rate=$(( (payload_sum + (last_packet - first_packet + 1) * overhead) * 1000 / cycles ))
      [ "$mpdu_rate" -ge "$floor" ] || reason="MPDU rate $mpdu_rate bytes per 1,000 cycles, below $floor"
    fi
  fi

  if [ -n "$reason" ]; then
    printf '%-24s FAIL %6s s  %s\n' "$name" "$seconds" "$reason"
    echo "$name,FAIL,,,,,,,,,,,,,,,,,,$seconds" >> "$results"
    failed=$((failed + 1))
  else
    printf '%-24s PASS %6s s  lanes %s, steady state %s, figure %s, lane jobs, by lane, busy, span %s, longest rx_tready stall %s cycles, reorder completions, held, longest hold, busy, releases, latency, longest latency %s\n' \
      "$name" "$seconds" "$lanes" "$steady" "$figure" "${occupancy#*,}" "$stall" "$reorder"
    echo "$name,PASS,$lanes,$steady,$figure,${occupancy#*,},$reorder,$seconds" >> "$results"
  fi
done < "$manifest"

[ "$total" -gt 0 ] || { echo "no case matched"; exit 1; }
[ "$failed" -lt "$total" ] || { echo "0 passed, $failed failed"; exit 1; }

# Table from the passing runs
python3 - "$manifest" "$results" <<'EOF' || failed=$((failed + 1))
import csv, math, sys

PEAK = 1070
CYCLES_PER_BLOCK = {"ccmp128": 20, "gcmp256": 14}
# B0 and two AAD blocks beside the payload for CCMP-128, the J0 counter block for GCMP-256
EXTRA_BLOCKS = {"ccmp128": 3, "gcmp256": 1}
# QoS header, CCMP or GCMP header, MIC and FCS around the payload
OVERHEAD = {"ccmp128": 26 + 8 + 8 + 4, "gcmp256": 26 + 8 + 16 + 4}

manifest = (line for line in open(sys.argv[1]) if not line.startswith("#"))
cases = {row["name"] + (f"_bp{row['bp']}" if row.get("bp") else ""): row
         for row in csv.DictReader(manifest)}
rows = []
for result in csv.DictReader(open(sys.argv[2])):
    if result["status"] != "PASS":
        continue
    name = result["name"]
    case = cases[name]
    if case["mpdu_bytes"] == "directed":
        continue
    cipher = case["cipher"]
    lanes = int(result["lanes"])
    packets = int(result["last"]) - int(result["first"]) + 1
    cycles, payload_sum = int(result["cycles"]), int(result["bytes"])
    jobs, busy, span = int(result["lane_jobs"]), int(result["lane_busy"]), int(result["lane_span"])
    # A case of several lengths is given its window's mean MPDU
    mix = case["mpdu_bytes"] == "mix"
    if mix:
        payload = payload_sum // packets
        length = payload + OVERHEAD[cipher]
    else:
        length, payload = int(case["mpdu_bytes"]), int(case["payload_bytes"])
        if payload_sum != packets * payload:
            sys.exit(f"{name}: {payload_sum} payload bytes in {packets} packets, expected {packets * payload}")
    if int(result["figure"]) != payload_sum * 1000 // cycles:
        sys.exit(f"{name}: figure {result['figure']} is not {payload_sum} bytes x 1000 / {cycles} cycles")
    if jobs != int(case["mpdus"]):
        sys.exit(f"{name}: the lanes finished {jobs} jobs, the case has {case['mpdus']} MPDUs")
    completions = int(result["completions"])
    if completions != int(case["mpdus"]) or int(result["releases"]) != completions:
        sys.exit(f"{name}: the reorder stage took {completions} completions and made "
                 f"{result['releases']} releases, the case has {case['mpdus']} MPDUs")

    blocks = math.ceil(payload / 16) + EXTRA_BLOCKS[cipher]
    expected = blocks * CYCLES_PER_BLOCK[cipher]
    # Whole bytes per 1,000 cycles, rounded down as the bench's figure is
    mpdu_rate = (payload_sum + packets * OVERHEAD[cipher]) * 1000 // cycles
    payload_rate = payload_sum * 1000 // cycles
    rows.append([name, f"{length} mean" if mix else length, payload, packets, cycles,
                 payload_rate, mpdu_rate, payload_rate // lanes,
                 f"{busy / jobs:.0f}", "-" if mix else f"{blocks} x {CYCLES_PER_BLOCK[cipher]} = {expected}",
                 payload * 1000 * jobs // busy, "-" if mix else payload * 1000 // expected,
                 result["jobs_by_lane"], f"{100 * busy / span:.0f}%",
                 result["held"], result["longest_hold"],
                 f"{int(result['engine_busy']) / completions:.1f}",
                 f"{int(result['latency']) / completions:.1f}", result["latency_max"],
                 "below" if mpdu_rate < PEAK else "above",
                 "below" if payload_rate < PEAK else "above"])

header = ["case", "MPDU B", "payload B", "MPDUs", "cycles", "payload B/kc", "MPDU B/kc",
          "payload B/kc a lane", "lane busy/MPDU", "blocks x cycles", "payload B/kc busy lane",
          "expected", "jobs by lane", "lane occupancy", "completion held", "longest hold",
          "engine busy/MPDU", "release latency", "longest latency",
          f"MPDU vs {PEAK}", f"payload vs {PEAK}"]
widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
print()
for row in [header] + rows:
    print("  ".join(str(value).rjust(width) for value, width in zip(row, widths)))
EOF

echo "$((total - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
