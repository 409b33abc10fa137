#!/usr/bin/env bash
# Lane tails in the top-level bench, in Verilator, over receive gaps
# Usage: tests/lane_tail/sweep.sh [+test=CASE +tail_trace=N [+tail_trace_lane=L] ...] (one traced run)
set -uo pipefail
cd "$(dirname "$0")/../.."

design_json=${DESIGN_JSON:-design.json}
build=build/tail_sweep
[ "$design_json" != design.json ] && build=build/tail_sweep-$(basename "$design_json" .json)
mkdir -p "$build"

python3 - "$build" "$design_json" <<'EOF' || exit 1
import json, sys
design = json.load(open(sys.argv[2]))
bench = design["bench"]
models = ["sim/asap7_cells.v", "sim/fakeram_256x64.v", "sim/fakeram_256x128.v"]
probes = ["tb/rxsec_lane_tail_monitor.sv", "tests/lane_tail/rxsec_tail_trace.sv"]


def defines(table):
    value = table.get("defines") or []
    return [f"{name}={text}" for name, text in value.items()] if isinstance(value, dict) else list(value)


options = [f"+define+{define}" for define in defines(design) + defines(bench)]
with open(f"{sys.argv[1]}/sources.f", "w") as f:
    f.write("\n".join(options + models + design["files"] + bench["files"] + probes) + "\n")
with open(f"{sys.argv[1]}/period", "w") as f:
    f.write(f'{design["clocks"][0]["period_ns"]}\n')
EOF
period=$(cat "$build/period")

if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
     --top rxsec_tb -Mdir "$build/obj" -o rxsec_tb -f "$build/sources.f" > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "tail sweep: build FAIL"
  exit 1
fi

# One run: NAME and plusargs; passes if the bench passes. The monitors' FIGURE lines
# and the simulator's own lines may follow BENCH PASS.
run() {
  local name=$1
  shift
  timeout 300 "$build/obj/rxsec_tb" "$@" "+period_ns=$period" > "$build/$name.log" 2>&1
  local status=$?
  [ "$status" -eq 0 ] &&
    [ "$(grep -v '^- ' "$build/$name.log" | grep -v '^FIGURE lane_tail ' | grep -v '^\s*$' | tail -1)" = "BENCH PASS" ] &&
    ! grep -q "BENCH FAIL" "$build/$name.log"
}

# Every CCMP-128 job of tail_sweep and tail_gaps must be timed
expect=+tail_expect=24

if [ $# -gt 0 ]; then
  run trace "$@"
  status=$?
  grep -E "^(TRACE|TAIL|BENCH)" "$build/trace.log"
  exit $status
fi

failed=0

# The 30% gaps trial: jobs right after two key installs
if run replay +test=tail_gaps +gaps=30 +seed=3 +tail_jobs $expect; then
  echo "replay: PASS"
else
  echo "replay: FAIL: $(grep -B1 'BENCH FAIL' "$build/replay.log" | head -1)"
  failed=1
fi
grep "^TAIL .*g_lane\[0\]" "$build/replay.log" | head -1 | sed 's/^TAIL [^ ]* /replay, first job of lane 0: /'

# Receive gaps from 0 to 50%, three seeds each, with and without installs running
for gaps in 0 10 20 30 40 50; do
  for seed in 1 2 3; do
    for test in tail_sweep tail_gaps; do
      name=sweep-$test-gaps$gaps-seed$seed
      if ! run "$name" +test=$test +gaps=$gaps +seed=$seed +tail_jobs $expect; then
        echo "$name: FAIL: $(grep -B1 'BENCH FAIL' "$build/$name.log" | head -1)"
        failed=1
      fi
    done
  done
done

python3 - "$build" <<'EOF' || failed=1
import collections, glob, re, sys

jobs = collections.defaultdict(list)
totals = collections.Counter()
pattern = re.compile(r"^TAIL \S+ (ccmp|gcmp) bytes (\d+) tail (\d+) key_writes (\d+) mic (\w+) class (\w+)$")
run_pattern = re.compile(r"^FIGURE lane_tail run ccmp issued (\d+) timed (\d+) clean (\d+) key_writes (\d+) "
                         r"late_mic (\d+) reset (\d+) no_start (\d+) open (\d+) gcmp (\d+)$")
names = ("issued", "timed", "clean", "key_writes", "late_mic", "reset", "no_start", "open", "gcmp")
for path in sorted(glob.glob(f"{sys.argv[1]}/sweep-*.log")):
    gaps = int(re.search(r"-gaps(\d+)-", path).group(1))
    counted = False
    for line in open(path):
        if line.startswith("FIGURE lane_tail run "):
            match = run_pattern.match(line.strip())
            if not match:
                print(f"unparsed line in {path}: {line.strip()}")
                sys.exit(1)
            totals.update(dict(zip(names, map(int, match.groups()))))
            counted = True
        if not line.startswith("TAIL "):
            continue
        match = pattern.match(line.strip())
        if not match:
            print(f"unparsed line in {path}: {line.strip()}")
            sys.exit(1)
        cipher, size, tail, writes, _, kind = match.groups()
        blocks = (int(size) + 15) // 16
        jobs[(gaps, cipher, blocks)].append((int(tail), int(writes), kind))
    if not counted:
        print(f"no job count in {path}")
        sys.exit(1)
if not jobs:
    print("no TAIL lines in the sweep's logs")
    sys.exit(1)


def span(values):
    if not values:
        return "-"
    low, high = min(values), max(values)
    return f"{low}" if low == high else f"{low}..{high}"


print()
print("gaps  cipher  blocks  jobs  clean: tail (jobs)  key writes: tail, most over 23+writes (jobs)  late MIC: tail (jobs)")
for key in sorted(jobs):
    gaps, cipher, blocks = key
    rows = jobs[key]
    clean = [tail for tail, _, kind in rows if kind == "clean"]
    keyed = [(tail, writes) for tail, writes, kind in rows if kind == "key_writes"]
    late = [tail for tail, _, kind in rows if kind == "late_mic"]
    over = max((tail - 23 - writes for tail, writes in keyed), default=None)
    keyed_text = "-" if not keyed else f"{span([t for t, _ in keyed])}, {over:+d} ({len(keyed)})"
    name = "CCMP-128" if cipher == "ccmp" else "GCMP-256"
    print(f"{gaps:3d}%  {name}  {blocks:6d}  {len(rows):4d}  {span(clean) + f' ({len(clean)})':18s}  "
          f"{keyed_text:44s}  {span(late)} ({len(late)})")
ccmp_clean = [tail for (gaps, cipher, _), rows in jobs.items() if cipher == "ccmp"
              for tail, _, kind in rows if kind == "clean"]
print(f"FIGURE sweep_ccmp_clean_tail {span(ccmp_clean)} ({len(ccmp_clean)} jobs)")
print("FIGURE sweep_ccmp_jobs " + " ".join(f"{name} {totals[name]}" for name in names))
EOF

# The monitor must stop a run whose clean CCMP-128 tails exceed a limit one below theirs
if run negative +test=tail_sweep +tail_limit=22; then
  echo "negative: the monitor passed with a limit of 22 cycles"
  failed=1
elif grep -q "without contention, limit 22" "$build/negative.log"; then
  echo "negative: the monitor fails with a limit of 22 cycles, as it should"
else
  echo "negative: the run failed for another reason: $(grep -B1 'BENCH FAIL' "$build/negative.log" | head -1)"
  failed=1
fi

# It must also stop a run that times fewer CCMP-128 jobs than expected, and by default one
# that times none: tail_late_mic's jobs all find their MIC missing at the start
negative_count() {
  local name=$1 message=$2
  shift 2
  if run "$name" "$@"; then
    echo "$name: the monitor passed a run with too few timed jobs"
    failed=1
  elif grep -q "^lane tail monitor: $message" "$build/$name.log"; then
    echo "$name: the monitor fails, as it should: $(grep '^lane tail monitor: ' "$build/$name.log")"
  else
    echo "$name: the run failed for another reason: $(grep -B1 'BENCH FAIL' "$build/$name.log" | head -1)"
    failed=1
  fi
}
negative_count negative-expect "24 CCMP-128 jobs timed, 25 expected" +test=tail_sweep +tail_expect=25
negative_count negative-late-mic "none of 8 CCMP-128 jobs timed" +test=tail_late_mic +tail_jobs
grep "^FIGURE lane_tail run " "$build/negative-late-mic.log" | sed 's/^/negative-late-mic: /'

[ "$failed" -eq 0 ] && echo "tail sweep: PASS" || echo "tail sweep: FAIL"
exit $failed
