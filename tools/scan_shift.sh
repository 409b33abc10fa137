#!/usr/bin/env bash
# Scan shift simulation of a stitched netlist: NETLIST [BUILD_FOLDER]
# Runs tests/scan/rxsec_scan_tb.sv on the netlist with the kit's cell models
# in the four-state simulator. DESIGN names the netlist's top (rxsec).
# Exits non-zero on any failure.
set -euo pipefail
netlist=$1
build=${2:-build/scan}
mkdir -p "$build"
[ -s "$netlist" ] || { echo "scan shift: no netlist $netlist"; exit 1; }

# The kit ships RVT models only: the other flavours are the same cells renamed,
# written at run time into the build folder. Flops and latches get 50 ps from
# clock to output there, because with no delays at all a flop behind a deeper
# clock tree would take its neighbour's new value in the same edge.
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
: > "$build/cells.v"
for flavour in R L SL; do
  for file in "$cells"/asap7sc7p5t_*_RVT_TT_*.v "$cells"/empty.v; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        -e 's/^\([[:space:]]*\)buf (\(QN\|Q\), int_fwire_\(IQN\|IQ\));/\1buf #0.05 (\2, int_fwire_\3);/' \
        "$file" >> "$build/cells.v"
  done
done
grep -q 'buf #0.05 (QN, int_fwire_IQN)' "$build/cells.v" || { echo "scan shift: flop models not found"; exit 1; }

flops=$(grep -cE '^\s*SDF[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ ' "$netlist" || true)
[ "$flops" -gt 0 ] || { echo "scan shift: no scan flops in $netlist"; exit 1; }

timeout 1800 poppy sim --threads 4 -nospecify --timescale 1ns/1ps \
  "$build/cells.v" sim/fakeram_256x64.v sim/fakeram_256x128.v "$netlist" \
  tests/scan/rxsec_scan_tb.sv --top rxsec_scan_tb -D RXSEC_DUT="${DESIGN:-rxsec}" +flops="$flops" | tee "$build/scan_shift.log"
grep -q '^SCAN PASS' "$build/scan_shift.log"
