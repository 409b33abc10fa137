#!/usr/bin/env bash
# MPDU rate of the long-and-medium alternation by second length, for each start window.
# Usage: tests/throughput/window_sweep.sh BUILD_DIR WINDOW...
# Each window gets its own bench build, with rtl/rxsec_config.sv copied and its
# START_WORDS set. A missing figure fails the sweep.
set -uo pipefail
cd "$(dirname "$0")/../.."

[ $# -ge 2 ] || { echo "usage: $0 BUILD_DIR WINDOW..."; exit 1; }
build=$(realpath -m "$1")
shift
mkdir -p "$build"

# Cases
cases="$build/cases"
if [ ! -f "$cases/cases.csv" ]; then
  python3 tests/throughput/gen.py --sweep "$cases" > "$build/gen.log" || { cat "$build/gen.log"; exit 1; }
fi

# One build and one pass over the cases a window
for window in "$@"; do
  folder="$build/w$window"
  mkdir -p "$folder"
  sed "s/localparam int START_WORDS = [0-9]\+;/localparam int START_WORDS = $window;/" \
    rtl/rxsec_config.sv > "$folder/rxsec_config.sv"
  grep -q "START_WORDS = $window;" "$folder/rxsec_config.sv" || { echo "w$window: no START_WORDS to set"; exit 1; }
  python3 - "$folder" <<'EOF' || exit 1
import json, sys
folder = sys.argv[1]
design = json.load(open("design.json"))
design["files"] = [f"{folder}/rxsec_config.sv" if name == "rtl/rxsec_config.sv" else name
                   for name in design["files"]]
json.dump(design, open(f"{folder}/design.json", "w"), indent=1)
EOF
  MANIFEST="$cases/cases.csv" DESIGN_JSON="$folder/design.json" \
    tests/throughput/run.sh "$folder/run" > "$folder/run.log" 2>&1
  tail -1 "$folder/run.log"
done

# MPDU bytes per 1,000 cycles, second length against window
python3 - "$build" "$@" <<'EOF'
import re, sys
from pathlib import Path

build, windows = Path(sys.argv[1]), sys.argv[2:]
OVERHEAD = 26 + 8 + 8 + 4
FLOOR = 1067
names = [line.split(",")[0] for line in (build / "cases" / "cases.csv").read_text().splitlines()
         if line and not line.startswith("#") and not line.startswith("name,")]
missing = 0
print("second  " + "  ".join(f"w{window:>5}" for window in windows))
for name in names:
    cells = []
    for window in windows:
        log = build / f"w{window}" / "run" / "logs" / f"{name}.log"
        text = log.read_text() if log.exists() else ""
        steady = re.search(r"^steady state: packets (\d+) to (\d+), (\d+) payload bytes in (\d+) cycles$",
                           text, re.M)
        if not steady or "BENCH PASS" not in text:
            cells.append("  none")
            missing += 1
            continue
        first, last, payload, cycles = map(int, steady.groups())
        rate = (payload + (last - first + 1) * OVERHEAD) * 1000 // cycles
        cells.append(f"{rate:>5}{'*' if rate < FLOOR else ' '}")
    print(f"{name.rsplit('_', 1)[1]:>6}  " + "  ".join(cells))
print(f"* below {FLOOR}")
if missing:
    sys.exit(f"{missing} runs without a passing bench and a steady state")
EOF
