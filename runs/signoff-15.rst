Run signoff-15: rxsec 2.1 signed off and recorded
=================================================

``make signoff`` from a clean checkout of commit 9b834a5 with an empty build folder and
an empty HOME: release 2.1 from synthesis (layout r21-01, final DEF c3eb7531..., netlist
d2e6cb03..., as in ``release/2.1/layout.sha256``) side by side with the rebuilds of
releases 1.2, 1.3 and 2.0 from their own sources, three at a time on four threads each
(all three passed their digests), the hand-off views with the LEF check, the pin
comparison and the corner check, then ``signoff run signoff/rxsec.toml -D build=build/flow
-j 4 --record``. Sign-off wrote rxsec's 27 figures to ``runs/signoff.csv``::

    SIGNOFF PASS rxsec: 29 passed; not applicable: lock, antenna, levels, faults, record

The lock check is not applicable in a checkout outside the project's shared folder, as
in CI. ``frozen`` held the ports, the pin shapes, the pin order and the outline to the
rebuilt release 2.0 (0 changes each). ``rebuilt`` held ``views/`` to the new views, the
LEF with its M8 obstructions among them. ``goals`` passed
``bench_ccmp_max_mpdu_bytes_per_kcycle`` at 1,387 against at least 1,067 and the die area
at 45,917 against at most 45,917. The bench's ``r5`` run played the new ``requests``
case after ``vectors_r8`` (16 of 16 bench items passed).

The project's own scripts passed in the same make call after sign-off (70 minutes in
all): the floorplan and layout checks with their bad inputs, the equivalence of the final
netlist to the RTL (EQUIVALENT), releases 1.2, 1.3 and 2.0 against their digests again,
the derivative's release 1.0 rebuilt from its own sources (synthesis and layout held to
its digests), the Vt mix, the lane tail and its sweep with their negative runs, the scan
shift through 16 chains of 872 or 873 flops (13,953), the four-state reset check, the LEF
check (801 M8 shapes of the layout covered) with its five bad inputs, the pin comparison
and the corner check with theirs, and the wrapper check of the Liberty views against this
run's timing with its bad input.

=========================================  ==============================  ================
Figure                                     Limit or goal                   signoff-15
=========================================  ==============================  ================
Setup, functional mode, SS (TT, FF)        0 ps or better                  +48.6 ps
                                                                           (+162.2, +211.0)
Hold, functional mode, FF (TT, SS)         0 ps or better                  +8.2 ps
                                                                           (+15.6, +29.9)
Setup / hold, shift mode                   0 ps or better                  +419.8 / +8.2 ps
Port registers from the clock's mean, SS   37.0 ps                         13.1 ps
Clock-pin slew at TT                       60 ps                           31.9 ps
Die area of the bounding rectangle         at most 45,917 um2              45,916.5 um2
Static IR drop                             3%                              1.75% (12.2 mV)
SLVT / RVT share of cells                  35% at most / 35% at least      0% / 73.9%
CCMP-128, 11,454-byte MPDUs, B/kcycle      at least 1,067                  1,387
CCMP-128 a lane, B/kcycle                  at least 750                    768
Coverage, lines / branches                 90% / 90%                       99.4% / 99.0%
                                                                           (own bench alone
                                                                           99.4% / 98.9%)
Mutants, all / control logic               26 of 30 / 14 of 20             29 / 19 (own bench
                                                                           alone 28 / 19)
Placed cells                               at most 160,000                 80,200
Power in the workload, TT                                                  96.9 mW
DRC, LVS, router                           no marker                       0, clean, 0
=========================================  ==============================  ================

The clock's mean arrival, to which the chip's tree balances, is 252.4 / 191.6 / 157.7 ps
for ``clk`` and 141.2 / 106.5 / 87.2 ps for ``reg_clk`` at SS / TT / FF (release 2.0:
308.4 / 231.4 / 188.4 and 130.2 / 101.9 / 86.8 ps).

The five worst paths of each mode, at the corner where each binds:

============  ========  =======  ====================================================================
Mode, check   Corner    Slack    Path
============  ========  =======  ====================================================================
func setup    SS        +48.6    ``g_lane[1].u_lane.payload_ptr[1]`` to ``available[10]``
                        +53.4    ``g_lane[0].u_lane.u_round.mapped[114]`` to ``inverted[117]``
                        +54.3    ``u_parser.header_bytes[0]`` to ``u_parser.ccmp_words[9]``
                        +55.1    ``g_lane[0].u_lane.u_round.inverted[74]`` to ``mapped[14]``
                        +55.2    ``g_lane[0].u_lane.u_round.mapped[25]`` to ``inverted[26]``
func hold     FF        +8.2     ``rx_tdata[2]`` to ``u_scanner.skid[0][15]``
                        +8.5     ``rx_tdata[44]`` to ``u_scanner.skid[0][57]``
                        +9.0     ``rx_tdata[45]`` to ``u_scanner.skid[0][58]``
                        +9.3     ``rx_tkeep[3]`` to ``u_scanner.skid[0][8]``
                        +9.3     ``rx_tuser[0]`` to ``u_scanner.skid[0][1]``
shift setup   SS        +419.8   ``reg_rst`` to ``u_regs.u_crossing.u_reg_rst_sync.stage1``
                        +517.0   ``u_regs.u_crossing.core_rdata[21]`` to ``reg_rdata[21]``
                        +519.5   ``u_core_rst_sync.stage2`` to ``u_regs.u_crossing.u_core_rst_sync.stage1``
                        +521.1   ``hold_addr[1]`` to ``acc_addr[1]``
                        +521.5   ``hold_wdata[11]`` to ``acc_wdata[11]``
shift hold    FF        +8.2     the same five paths as in the functional mode
============  ========  =======  ====================================================================

What limits them. Setup binds on a lane's address arithmetic and the AES round's
S-box halves, ordinary logic that the repair on global routes left past its 30 ps aim;
the scanner's queue logic, release 2.0's worst path, and the reorder stage's new request
queue are not among them. Hold binds on the receive stream's inputs into the scanner's
input buffer, 1.8 ps under the ECO's 10 ps aim, where sign-off reads the port's hold from
its own reference register (the flow read 8.6 ps over the whole block).

Mutant survivors: 19 (the second reorder SRAM's write enable) among all, 100 (bit 329 of
the MPDU table, release 2.0's survivor 101 under a new number) in control logic. Mutant
92 (lane 1's GHASH input count at reset), a survivor of releases 1.3 and 2.0, is now
proved equivalent. Mutant 18 (a clock gate's test enable) is caught only by the
clock-gate bench, so the design's own bench alone catches 28 of 30.

Wrapper check of the Liberty views against this run (slack in ps, worst over the data
ports; no model is more than 5 ps optimistic against sign-off):

======  ============  ========  ===========  =======  ==============
Corner  Check         Sign-off  Layout tool  Liberty  Liberty less
                                                      sign-off
======  ============  ========  ===========  =======  ==============
SS      input setup   65.5      62.1         62.1     -3.4
SS      input hold    31.8      33.4         33.6     +1.7
SS      output setup  103.0     74.9         86.3     -16.7
SS      output hold   115.9     87.0         93.0     -22.9
TT      input setup   162.2     159.3        159.3    -2.9
TT      input hold    15.6      16.8         17.0     +1.4
TT      output setup  178.6     158.2        166.1    -12.5
TT      output hold   75.3      54.7         58.7     -16.6
FF      input setup   211.0     210.6        210.6    -0.4
FF      input hold    8.2       7.8          8.0      -0.2
FF      output setup  221.5     203.9        210.0    -11.6
FF      output hold   52.0      44.0         40.6     -11.4
======  ============  ========  ===========  =======  ==============

Not run in this call: a release run at the release bars, and the derivative's own
sign-off, which followed as signoff-s32-03 and signoff-s32-04 (both stopped, see
``runs/r21-layout.rst``) and signoff-s32-05.
