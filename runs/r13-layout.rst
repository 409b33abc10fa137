r13-01 to r13-07: rxsec 1.3 laid out from synthesis
===================================================

Runs r13-01 to r13-03 lay out the RTL of release 1.3 (commit e2b66ed, the early start in
eight-bank staging; 538e7ba changes only a comment and gives the same netlist) from
synthesis on release 1.2's outline and pins (``flow/rxsec/``). The floorplan is release
1.0's: the script is a copy of ``flow/floorplan.tcl`` that places every signal pin from
release 1.2's LEF and stops if the outline or a pin differs. Each run went through
detailed routing, the ECO stage and the finish, at four threads. Figures are the flow's
own timing (slow corner for setup, fast for hold), and for r13-02 also sign-off's.

Run r13-01 took the floorplan and flow as they were. After the tree its worst path ran
from the PN SRAM's read data into the early replay check's 48-bit compare
(``u_reorder.early_fail``), -1.5 ps, and repair could not close it. The SRAM was clocked
about 24 ps after the compare's register, and the compare is a chain of 14 gates behind
the SRAM's 240 ps clock-to-output. The port paths into the scanner's input buffer and
the drain's output register came next at +6 to +13 ps routed, each with two hold buffers
on the shared trunk of ``rx_tvalid`` or ``pt_tready`` that the pre-route hold repair put
there; extraction then read about 50 ps of hold on those paths. Release 1.1, which added
the compare by ECO, did not have this path on its worst list.

Run r13-02 clocks the PN SRAM one tree level higher (``srams_clocked_early``). Its inputs
had 40 ps of setup slack to give (their worst was ``ce_in`` at +39.8 ps in r13-01). With
the compare no longer failing, the tree's repair closed at +17.2 ps and left the port
trunks without the extra hold buffers, and the routed design came out at +33.0 ps. The
ECO's setup margin was raised to 25 ps for the port padding seen in r13-01, but r13-02
met it before the ECO, so that margin was not exercised there.

Run r13-03 is r13-02 with the register block's guide removed before the clock tree, the
change that the derivative needed for its clock slew. Here the worst clock-pin slew fell
from 63.7 to 55.7 ps at SS, but setup fell to +23.5 ps, with the compare and the receive
port paths at the top again and the mean clock arrival 18 ps later. Sign-off's clock
slew of r13-02 is 46.0 ps at TT against its limit of 60, so the guide stays, and r13-02
is the layout of release 1.3's first sign-off trials.

=============================  ==========  ==========  ==========
Figure                         r13-01      r13-02      r13-03
=============================  ==========  ==========  ==========
Setup after placement (ps)     +5.1        +5.1        +5.1
Setup after the tree (ps)      -1.5        +17.2       +14.3
Setup at global route (ps)     -3.3        +29.0       +22.5
Setup routed, extracted (ps)   +0.6        +33.0       +19.0
Setup final (ps)               +0.6        +33.0       +23.5
Hold final at FF (ps)          +8.0        +8.0        +9.8
Clock-pin slew, worst (ps)     68.0        63.7        55.7
Cells placed                   79,667      79,528      79,709
RVT / LVT                      67.9 / 32.1 70.5 / 29.5 70.7 / 29.3
Global route, edges over the   719         714         785
adjusted capacity
=============================  ==========  ==========  ==========

Every run's global route ended with free tracks on every edge (the edges above exceed
only the capacity less the 25% adjustment), and detailed routing left the 154 markers
at the register pins on the notch edge and no other. Starting utilization was 64.4% on
the L in all three (cells with scan flops and taps 11,187 um2, SRAMs 11,938 um2, core
35,883 um2).

Sign-off's timing, clock and electrical checks on r13-02 (``signoff run --only
slack,clocks,electrical,sdc,constrained``, run so-r13-02) passed all five::

  PASS  electrical   13 of 13 items passed, 871 s
  PASS  slack        36 of 36 items passed, 872 s
  PASS  constrained  19 of 19 items passed, 1710 s
  PASS  clocks       16 of 16 items passed, 1710 s
  PASS  sdc          21 of 21 items passed, 1711 s
  figures: period_ns=0.7407 setup_slack_ns=0.033638 hold_slack_ns=0.007717 timed_endpoints=58532

It read setup +33.6 ps at SS, hold +7.7 ps at FF and +21.5 ps at SS, port registers
within 16.0 ps of the mean arrival and clock-pin slew of 46.0 ps at TT. The floorplan,
layout and early checks and the equivalence of the final netlist to the RTL passed on
r13-02 as well (``make check-floorplan check-layout early equivalence``). The LEF that
``make handoff`` wrote for it is byte for byte release 1.2's.

r13-04 and r13-05: the 64-word start window
-------------------------------------------

The start window of 64 words (design review M6.1, commit 2cb2296) changed the netlist:
synthesis gave 70,856 cells where it had given 69,870, and the floorplan started at
64.6% (cells with scan flops and taps 11,234 um2). Run r13-04 laid it out with r13-02's
settings. Its worst paths after routing were no longer one structure but ordinary
logic spread over the drain (``cmpl_tag`` to ``cmpl_length``), the parser (``cursor``
to ``job_armed``) and the scanner (``open_words`` to its queue), +27 to +30 ps, which
repair on the global routes had left near its 15 ps aim (+19.5 ps there). Run r13-05
aims that repair at 30 ps and the routed ECO at 35 ps. Global route came out at +36.3 ps
and the routed design at +38.2 ps, so the ECO had nothing to do, for 0.3% more cell
area than r13-04. Its worst paths are the AES rounds' S-box paths of both lanes, then
the early replay check's compare (+41.5 ps) and the scanner's queue (+41.8 ps).

=============================  ==========  ==========
Figure                         r13-04      r13-05
=============================  ==========  ==========
Setup after placement (ps)     +15.6       +15.6
Setup after the tree (ps)      +7.5        +7.5
Setup at global route (ps)     +19.5       +36.3
Setup routed, extracted (ps)   +20.3       +38.2
Setup final (ps)               +27.2       +38.2
Hold final at FF (ps)          +10.0       +9.8
Clock-pin slew, worst (ps)     63.0        62.9
Cells placed                   81,300      81,071
Cell area (um2)                12,227      12,264
RVT / LVT                      69.9 / 30.1 70.8 / 29.2
Global route, edges over the   328         363
adjusted capacity
=============================  ==========  ==========

Both routed with free tracks on every edge and only the 154 notch markers. ``make`` on
commit 2cb2296 rebuilds r13-05 byte for byte (final DEF e8c3a0d3...), as the recorded run
signoff-10 did.

r13-06 and r13-07: the guides and the static drop
-------------------------------------------------

Sign-off of r13-05 (run signoff-10) failed one check: the static drop on VSS read 3.52%
(24.6 mV) against 3%, where release 1.2 read 2.40%. The drop was confined to one short
row piece at y = 94.5 um, between the third and fourth staging columns and right under
lane 1's guide, where eight of the clock tree's leaf buffers stood within 3 um (the 24
nodes above 2.1% all lie there). The lane guides fill the upper arm's height and the
register guide the rows under the notch edge, so the tree could put the leaves of those
registers only in the free rows between the guides. That is the derivative's finding
for its register guide, here for the lanes.

Run r13-06 removed the two lane guides before the tree. The leaves then gathered in the
pocket between lane 1's key SRAM, the register guide and staging, and sign-off's
``--only power,ir`` read 3.56% on VDD at (136.9, 95.9). Run r13-07 removed all three
guides, and the drop fell to 1.89% (13.2 mV) with the same power (97.5 mW). The guides
have placed their cells by then, and legalization after the tree moves few.

=============================  ==========  ==========  ==========
Figure                         r13-05      r13-06      r13-07
=============================  ==========  ==========  ==========
Guides removed before the      none        lanes       lanes and
tree                                                   registers
Setup after the tree (ps)      +7.5        +15.3       +5.0
Setup at global route (ps)     +36.3       +32.5       +33.1
Setup final (ps)               +38.2       +36.4       +35.8
Hold final at FF (ps)          +9.8        +9.5        +10.4
Clock-pin slew, worst (ps)     62.9        56.4        56.6
Cells placed                   81,071      80,960      81,375
RVT / LVT                      70.8 / 29.2 72.4 / 27.6 68.6 / 31.4
Static drop, sign-off          3.52% VSS   3.56% VDD   1.89%
=============================  ==========  ==========  ==========

r13-07 is the layout of release 1.3 (commit 6807d1a), with final DEF 0070f671... and
the hand-off views of that commit. Its worst setup paths in the flow's timing are the
receive port paths into the scanner's input buffer and the scanner's own queue logic,
+35.8 to +36.7 ps. Both new runs routed with free tracks on every edge and only the 154
notch markers.
