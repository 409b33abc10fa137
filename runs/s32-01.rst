Runs s32-01 and s32-02: rxsec_s32 to global route
==================================================

Both runs took the derivative ``rxsec_s32`` (sixteen staging banks, 21 SRAMs) from
synthesis through the floorplan, power grid, placement and clock tree to global routing
with its timing repair (``make grt VARIANT=s32``), on 4 threads. The floorplan is the L of
``rxsec`` at 294.84 x 196.56 um, sized for 64% from the derivative's own cell area, and
synthesis gave 73,022 cells with 14,491 registers.

In s32-01 lane 1's key SRAM stood in the middle of the upper arm with its pins to the
right and lane 1's guide right of it, like lane 0's. Placement and the tree met timing,
but the congestion estimate after placement already read 146% over that SRAM, and global
routing stopped::

    [WARNING GRT-9012] 7% of the die asks for more than detailed routing can fill, up to
    148% near (100.3, 55.9) um ...
    [ERROR GRT-0116] Global routing finished with congestion.

The congested gcells form a band about 35 um wide at the SRAM's x, through the upper arm
and on down through staging columns 2 and 3. Over an SRAM only M6 runs horizontally. Of
the 1,687 nets with pins on both sides of that SRAM in the upper arm, 1,006 joined lane 0,
lane 1 and their buffers, which are the job and key buses that both lanes share. What did
not fit over the SRAM was sent through the staging region below it.

For s32-02 lane 1's key SRAM was turned to R0 and moved right of lane 1's guide, against
the register block, so that no SRAM stands between the lanes. 261 nets then cross it,
about a hundred of them the key bus and most of the rest between the register block and
the parser. Global routing ended without overflow.

========================  ==============================  ==============================
Figure                    s32-01                          s32-02
========================  ==============================  ==============================
Utilization, floorplan    64.4%                           64.5%
Placed: cells, WNS, hold  82,754, +19.4 ps, +2.5 ps       82,060, +17.2 ps, -6.6 ps
Placed: utilization       66.3%                           66.2%
Tree: cells, WNS, hold    85,013, +8.9 ps, +10.0 ps       84,210, +4.3 ps, +10.0 ps
Global route              stopped, 12,238 gcell edges     no overflow, 1,225 gcell edges
                          over capacity                   over the adjusted capacity
Global route WNS, hold                                    +19.2 ps, +10.2 ps
========================  ==============================  ==============================

The worst paths of s32-02 at global route are the replay counter into the PN SRAM
(+19.2 ps, 24 gates of logic), the parser's write data into banks 11 and 8 (+23.9 and
+25.1 ps) and the drain's fence pointer (+26.2 ps). The staging return muxes into the
lanes have +51.0 and +49.5 ps. The crowded gcells left are at the pin edges of banks 2 to 9
and in the space between the lane guides, all with free tracks.

Each stage took, from a clean build folder: synthesis 28 s, floorplan 5 s, power grid 3 s,
placement 113 s, clock tree 71 s and global route 79 s. A second build gave the same
placed and global-routed DEF, byte for byte. Sign-off's early run on s32-02's placed
design (early-s32) passed lock, taps, sdc, constrained and exceptions in 6 minutes. The
floorplan check passed every item (21 SRAMs, pin sides with the register port on the
notch's vertical edge, 16 chains of 905 or 906 flops). On a netlist written from the
global-routed database, the scan shift passed through all 16 chains and the equivalence
check with the RTL passed.

Not run: detailed routing, the ECO and finish stages, extraction, the full sign-off and
the layout check. Timing rests on the global-route estimate and on the SRAMs'
typical-only Liberty.

Runs s32-03 and s32-04: a narrow ingress column, and both to the final layout
-----------------------------------------------------------------------------

s32-02's picture showed the ingress column at the left of the bottom arm nearly empty
(18% of its rows) while the placer had put the parser and scanner in the upper arm, and
the design review found the PN SRAM's pins facing the last bank column 6.2 um away
(M5.6) and banks 12 to 15 under the inner corner (M5.7). For s32-03 the column was cut
from 37.8 to 10.8 um (``ingress_width`` in the derivative's settings), so the banks run
from x = 13.0 to 198.6 um and the PN SRAM gets a 33.2 um channel. Both floorplans were
then taken to the final layout (``make gds VARIANT=s32``), s32-02's as s32-04.

=============================  ======================  ======================
Figure                         s32-02/s32-04           s32-03
                               (column 37.8 um)        (column 10.8 um)
=============================  ======================  ======================
Placed: cells, WNS             82,060, +17.2 ps        81,163, +23.0 ps
Tree: WNS, hold                +4.3, +10.0 ps          +8.9, +10.1 ps
Global route: edges over the   1,225                   828
adjusted capacity (all with
free tracks)
Global route WNS, hold         +19.2, +10.2 ps         +12.6, +10.1 ps
Final: cells, cell area        86,444, 12,975 um2      84,668, 12,854 um2
Final setup SS, hold FF        +26.0, +3.6 ps          +21.7, +10.2 ps
Router markers                 154, all at the notch   154, all at the notch
                               pins                    pins
Layout check                   pass (notch pending)    pass (notch pending)
=============================  ======================  ======================

s32-03 took about two thirds of the congestion, 1,776 fewer cells and a hold margin at
FF of 10.2 ps where s32-04 had 3.6, for 4.3 ps less setup margin, so it is the
derivative's floorplan. The clean build of it took 8 min 21 s to the GDS on four
threads (detailed routing about 2 minutes). Its 154 router markers are the end-of-line
and short pairs of the 77 register pins on the notch's vertical edge, as in ``rxsec``
(pending ``layout:router_notch``). Not run here: sign-off of either layout.

Runs s32-05 and s32-06: the register guide opened for the clock tree, and the hold margin
-----------------------------------------------------------------------------------------

A partial sign-off of s32-03's layout (``--only slack,electrical,clocks,ir,power``) passed
slack (setup +27.4 ps at SS, hold +6.6 ps at FF), electrical, IR drop (PASS) and power,
and failed the clocks check::

    fail slew/func/TT: 69.405 ps (at most 60), u_rxsec.u_regs.key_regs[208]$_DFFE_PP_/CLK;
    130 of 14493 pins over

The leaves with the worst slew each drove about 20 registers of the key schedule and
register block over 70 to 80 um of the upper arm's height, from a leaf buffer at the
register guide's bottom edge (y = 104 to 109 um). That guide fills the arm's height
between lane 1's key SRAM and the notch edge, and it is closed to cells outside its
group, so the legalizer had nowhere beside those registers for the tree's buffers. The
tree builder had reported a largest slew at a register of 139.5 ps. For s32-05 the
clock tree stage removes the register guide once placement has put its cells
(``guides_opened_for_clock_tree``, a derivative setting; ``rxsec`` keeps its guides).

s32-05 then met the slew, but the flow's hold at FF fell to 3.9 ps, into lane 0's key
SRAM, and sign-off had read 3.6 ps less hold than the flow on s32-03. For s32-06 the ECO
stage repairs the routed design to 10 ps of hold for the derivative (``eco_hold_margin``).

=========================================  ===========  ===========  ===========
Figure                                     s32-03       s32-05       s32-06
=========================================  ===========  ===========  ===========
Tree: skew, largest slew at a register     79.4, 139.5  53.2, 52.9   53.2, 52.9
                                           ps           ps           ps
Final clock-pin slew, worst corner (flow)  79.7 ps      57.5 ps      57.5 ps
Final setup SS, hold FF (flow)             +21.7,       +26.3,       +26.3,
                                           +10.2 ps     +3.9 ps      +10.2 ps
Final cells                                84,668       84,573       85,061
=========================================  ===========  ===========  ===========

s32-06 is the layout of commit 11dc339, which the recorded run signoff-s32-01 rebuilt
from a clean checkout (the same final DEF, sha256 3993ec21...) and signed off with a
clock-pin slew of 32.0 ps at TT and hold of +11.0 ps at FF.
