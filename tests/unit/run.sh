#!/usr/bin/env bash
# Builds and runs every unit bench in Verilator and in the four-state simulator
# (tools/four_state_sim.sh), one line per run, and exits 1 if any run fails.
# Usage: tests/unit/run.sh [verilator|four-state ...] [-- NAME_FILTER]
# SEED sets the seed of both simulators (default 1).
set -uo pipefail
cd "$(dirname "$0")/../.."

simulators=()
filter=""
while [ $# -gt 0 ]; do
  case "$1" in
    --) filter="${2:-}"; shift $# ;;
    *) simulators+=("$1"); shift ;;
  esac
done
[ ${#simulators[@]} -eq 0 ] && simulators=(verilator four-state)
seed=${SEED:-1}

# Name, file list, top and plusargs of each run
runs=(
  "frontend/mixed        tests/unit/frontend/frontend.f        tb_frontend      +case=mixed"
  "frontend/mixed_gaps   tests/unit/frontend/frontend.f        tb_frontend      +case=mixed +gaps=30"
  "frontend/truncate     tests/unit/frontend/frontend.f        tb_frontend      +case=truncate"
  "frontend/hold         tests/unit/frontend/frontend.f        tb_frontend      +case=hold"
  "frontend/stream_plain tests/unit/frontend/frontend.f        tb_frontend      +case=stream_plain"
  "frontend/stream_qos   tests/unit/frontend/frontend.f        tb_frontend      +case=stream_qos"
  "frontend/header_cut   tests/unit/frontend/frontend.f        tb_frontend      +case=header_cut"
  "frontend/error_flag   tests/unit/frontend/frontend.f        tb_frontend      +case=error_flag"
  "frontend/frame_type   tests/unit/frontend/frontend.f        tb_frontend      +case=frame_type"
  "frontend/key_state    tests/unit/frontend/frontend.f        tb_frontend      +case=key_state"
  "staging/full          tests/unit/frontend/staging.f         tb_staging"
  "staging/half_ingress  tests/unit/frontend/staging.f         tb_staging       +ingress=50"
  "staging/lanes_busy    tests/unit/frontend/staging.f         tb_staging       +lanes=100"
  "lane/cases            tests/unit/lane/files.f               tb"
  "backend/drain         tests/unit/backend/drain.f            drain_tb"
  "backend/drain_stream  tests/unit/backend/drain.f            drain_tb         +stream=1"
  "backend/reorder       tests/unit/backend/reorder.f          reorder_tb"
  "control/key_schedule  tests/unit/control/key_schedule.f     tb_key_schedule"
  "control/regs          tests/unit/control/regs.f             tb_regs"
  "control/regs_sync     tests/unit/control/regs_sync_model.f  tb_regs"
)

# A run passes on exit status 0 with a pass line and no failure line
pass_pattern='^(PASS\b|[[:alnum:]_]+: [1-9][0-9]* passed, 0 failed)'
fail_pattern='^(FAIL|ERROR)|%Error|%Fatal|FATAL|[Aa]ssertion failed|[1-9][0-9]* failed'

build=build/unit
failed=0
total=0
declare -A built

for simulator in "${simulators[@]}"; do
  case "$simulator" in
    verilator|four-state) ;;
    *) echo "unknown simulator $simulator"; exit 1 ;;
  esac
  log_dir="$build/$simulator"
  mkdir -p "$log_dir"

  for run in "${runs[@]}"; do
    read -r name list top plusargs <<< "$run"
    [ -n "$filter" ] && [[ "$name" != *"$filter"* ]] && continue
    log="$log_dir/${name//\//_}.log"
    note=""

    # One Verilator build per file list
    if [ "$simulator" = verilator ]; then
      model=$(basename "$list" .f)
      obj="$log_dir/obj_$model"
      if [ -z "${built[$model]:-}" ]; then
        start=$(date +%s.%N)
        if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
             --top "$top" -Mdir "$obj" -o "$top" -f "$list" > "$log_dir/build_$model.log" 2>&1; then
          built[$model]=ok
          note=$(awk "BEGIN { printf \"(build %.1f s)\", $(date +%s.%N) - $start }")
        else
          built[$model]=failed
        fi
      fi
      if [ "${built[$model]}" != ok ]; then
        total=$((total + 1))
        failed=$((failed + 1))
        printf '%-10s %-22s FAIL %6s    build failed, see %s\n' "$simulator" "$name" "" "$log_dir/build_$model.log"
        continue
      fi
    fi

    # A run that floods its log is cut off there and fails
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    case "$simulator" in
      verilator)
        timeout 600 "$obj/$top" $plusargs "+verilator+seed+$seed" 2>&1 | head -c 20000000 > "$log"
        status=${PIPESTATUS[0]} ;;
      four-state)
        SEED=$seed timeout 1800 tools/four_state_sim.sh "$list" "$top" $plusargs 2>&1 |
          head -c 20000000 > "$log"
        status=${PIPESTATUS[0]} ;;
    esac
    seconds=$(awk "BEGIN { print $(date +%s.%N) - $start }")
    total=$((total + 1))
    if [ "$status" -eq 0 ] && grep -Eq "$pass_pattern" "$log" && ! grep -Eq "$fail_pattern" "$log"; then
      summary=$(grep -E "$pass_pattern" "$log" | tail -1)
      [ "$summary" = PASS ] && summary="PASS, $(grep -E -B1 '^PASS$' "$log" | head -1)"
      printf '%-10s %-22s PASS %6.1f s  %s %s\n' "$simulator" "$name" "$seconds" "$summary" "$note"
    else
      reason=$(grep -Em1 "$fail_pattern" "$log")
      [ -z "$reason" ] && reason="no pass line (exit $status)"
      printf '%-10s %-22s FAIL %6.1f s  %s\n' "$simulator" "$name" "$seconds" "$reason"
      failed=$((failed + 1))
    fi
  done
done

echo "$((total - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
