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

# Release 2.0 is laid out from synthesis on the rectangle of release 1.3 with the notch
# lowered to 45% of the height, and keeps release 1.3's ports and pin order. The flow
# rebuilds release 1.3 from its own sources and checks it against its digests before
# sign-off.
[frozen]
start = "$build/release-1.3/final.def"
keep = ["ports", "pin_order"]
except = ["reg_rdata[5]", "reg_rdata[6]", "reg_rdata[7]"]
reason = """Release 2.0 is release 1.3's RTL on an outline whose notch is 78.84 um high instead \
of 77.76 um (45% of the height, as the specification's outline asks). Its ports and the \
order of the pins on every edge stay those of release 1.3, which the chip's floorplan and \
its wiring rest on. The outline and the shapes of the 77 register-port pins on the notch \
edge change (each moves 1.08 um down with the edge and keeps its x; the other pins keep \
their shapes), so outline and pins are not kept; scripts/lef_pins.py compares every pin \
of the two LEFs. The check sorts each pin to the nearest side of the bounding rectangle, \
and three notch-edge pins lie about 78 um from both the top and the right side: lowering \
the edge by 1.08 um sorts reg_rdata[5] to reg_rdata[7] to the right side, although the \
pins keep their x and their order along the notch edge, so those three are excepted. \
Cells, clock tree and wires are a new layout."""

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
