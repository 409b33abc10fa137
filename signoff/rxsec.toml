# rxsec, flat block
include = "signoff/rxsec.limits.toml"
design = "design.json"

[vars]
build = "build/flow"
layout = "final"

[files]
synth = "$build/synth/rxsec.v"
def = "$build/$layout.def"
gds = "$build/final.gds"

# Release 2.2 keeps release 2.0's outline, ports and pins. The flow rebuilds release 2.1
# from its own sources and checks it against its digests before sign-off.
[frozen]
start = "$build/release-2.1/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = """Release 2.2 mends release 2.1's RTL and is laid out again from synthesis on \
release 2.0's outline, ports and pins, which release 2.1 kept and the chip's floorplan and \
wiring rest on. Cells, clock tree and wires are a new layout."""

# CCMP-128 MPDUs of 11,454 bytes back to back on the three links (the bench's maxmpdu run):
# plaintext payload bytes per 1,000 cycles of the whole block, at least the three links'
# peak (3,200 / 3)
[[goal]]
figure = "bench_ccmp_max_mpdu_bytes_per_kcycle"
min = 1067

# Modes: functional first, then scan shift
[[mode]]
name = "func"
sdc = ["constraints/rxsec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxsec_shift.sdc"]

# SRAMs, with the project's own models (the kit's model ORs a write into the old word)
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# Resets: each port reset is asynchronous and reaches only synchronizers. Shift mode only
# shifts the chains, so the entry is for the functional mode.
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous port resets, synchronized in each domain by rxsec_sync"

# Register port handshake: toggles and the other domain's resets through rxsec_sync
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_crossing.req_toggle*", "u_regs.u_crossing.ack_toggle*", "u_core_rst_sync.stage2*",
        "u_regs.u_crossing.u_core_rst_sync.stage2*", "reg_rst$*"]
reason = "request and acknowledge toggles of the register port, and each domain's reset seen by the other"

# Access fields and read data, held stable from the toggle until the other side acts
[[crossing]]
scheme = "qualified"
from = ["u_regs.u_crossing.hold_we*", "u_regs.u_crossing.hold_addr*", "u_regs.u_crossing.hold_wdata*",
        "u_regs.u_crossing.core_rdata*"]
reason = "held by the sending side while its toggle crosses, and taken only after the toggle's synchronizer"

# Lockup latches join reg_clk and clk flops in a chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes between the two clock domains"

# Scan flops, chains and lockups come from the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched after placement; the RTL ties scan_out low"

# Clock gates: lane and staging bank clocks must stay still while their unit is idle
[[extra_bench]]
top = "rxsec_gating_tb"
files = ["tb/rxsec_gating_tb.sv"]
plusargs = ["+test=vectors_r8", "+test=interleave"]
timescale = "1ns/1ps"

# Hand-off views: the committed abstract and timing models equal those built from the final layout
[[rebuilt]]
committed = "views/rxsec.lef"
built = "$build/handoff/rxsec.lef"

[[rebuilt]]
committed = "views/rxsec_*.lib"
built = "$build/handoff/rxsec_*.lib"
