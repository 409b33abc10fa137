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

# Release 1.2 is a functional ECO on release 1.1's routed layout, which the flow rebuilds
# (release 1.0 from its RTL, then release 1.1's ECO) and checks against its digests before
# the ECO
[frozen]
start = "$build/release-1.1/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.mld_own*", "u_regs.mld_ap*", "u_regs.mld_write*", "u_regs.ctx_mld*", "u_regs.u_crossing.core_rdata_mld*",
          "u_parser.mld_own_copy*", "u_parser.mld_ap_copy*", "u_parser.mld_sel*",
          "u_reorder.probe[0]$_DFFE_PP_", "u_reorder.probe_checked$_DFFE_PP_"]
reason = """The MLD addresses' 243 new registers join the clock tree as sinks on the nearest leaves \
of the ungated core clock: in the register block the two addresses (mld_own, mld_ap, 96), \
their registered write strobe (mld_write), the context marks (ctx_mld, 16) and their read \
data (core_rdata_mld, 32, beside the crossing's read data), beside the parser their copy (mld_own_copy, mld_ap_copy, 96) and \
the two selects (mld_sel, mld_sel_a3). Release 1.1's five registers of the early replay \
check were plain flops off the scan chains and become the wider scan flops of the same \
size and Vt, in place where they fit: probe[1], early_fail and early_replay keep their \
places, probe[0] moves 0.27 um to the left and probe_checked 2.8 um to a free place in the \
row below. No other cell of release 1.1 is removed, moved or resized."""

# The ECO's own targets: no cell of release 1.1 moved but the two scan flops named above,
# none removed, none resized but release 1.1's five registers, and no more cells added than the patch's synthesized 1,119
# cells with the 103 buffers that the ECO places by plan (61 at joins, 21 of scan enable
# and 21 where a chain leaves a net of the block), 1,222, and a quarter
[[goal]]
figure = "cells_moved"
max = 2

[[goal]]
figure = "cells_removed"
max = 0

# Release 1.1's five registers change master to their scan flops, which sign-off counts
# as resized
[[goal]]
figure = "cells_resized"
max = 5

[[goal]]
figure = "cells_added"
max = 1527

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
