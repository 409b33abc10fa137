Run signoff-13: rxsec 2.0 signed off and recorded
=================================================

``make signoff`` from a clean checkout of commit d7ef578 with an empty build folder and
an empty HOME: release 2.0 from synthesis (layout r20-01, final DEF d4a48e1c..., netlist
adb0ee59..., as in ``release/2.0/layout.sha256``) side by side with the rebuilds of
releases 1.2 and 1.3 from their own sources, four threads each (all three passed their
digests), the hand-off views with the LEF check, the pin comparison and the corner
check, then ``signoff run signoff/rxsec.toml -D build=build/flow -j 4 --record``.
Sign-off wrote rxsec's 27 figures to ``runs/signoff.csv``::

    SIGNOFF PASS rxsec: 29 passed; not applicable: lock, antenna, levels, faults, record

The lock check is not applicable in a checkout outside the project's shared folder, as
in CI. ``frozen`` held the ports (0 changes) and the pin order (0 changes, three pins
excepted) to the rebuilt release 1.3. It does not hold the outline and the pin shapes,
which release 2.0 changes at the notch, nor the placement, the clock tree, the wires and
the timing models, which are new (the reason is in ``signoff/rxsec.toml``).
``rebuilt`` held ``views/`` to the new views. ``goals`` passed
``bench_ccmp_max_mpdu_bytes_per_kcycle`` at 1,387 against at least 1,067 and the die area
at 45,917 against at most 45,917.

The project's own scripts passed in the same make call after sign-off (108.5 minutes in
all, against 119 for release 1.3's recorded run, whose rebuild of release 1.2 ran alone):
the floorplan and layout checks with their bad inputs (the notch at 40.00% by 45.06%,
and release 1.3's outline failing), the equivalence of the final netlist to the RTL
(EQUIVALENT), releases 1.2 and 1.3 against their digests again, the derivative's
synthesis and layout rebuilt and held to its release's digests, the Vt mix, the lane
tail and its sweep with their negative runs, the scan shift through 16 chains of 867 or
868 flops (13,885), the four-state reset check, the LEF check, the pin comparison and the
corner check with their bad inputs, and the wrapper check of the Liberty views against
this run's timing (no model more than 5 ps optimistic) with its bad input.

Rebuilds and their times in this run: release 2.0's layout 6 minutes from synthesis to
GDS; releases 1.2 (release 1.0 from synthesis and the two functional ECOs) and 1.3 about
9 minutes each, beside it; the derivative's layout 6.5 minutes in the own scripts.

=========================================  ==============================  ================
Figure                                     Limit or goal                   signoff-13
=========================================  ==============================  ================
Notch, width x height                      at least 40% x 45%              104.976 x 78.84
                                                                           um (40.00% x
                                                                           45.06%)
Setup, functional mode, SS (TT, FF)        0 ps or better                  +38.8 ps
                                                                           (+155.2, +208.0)
Hold, functional mode, FF (TT, SS)         0 ps or better                  +10.0 ps
                                                                           (+17.9, +30.9)
Setup / hold, shift mode                   0 ps or better                  +435.0 / +10.0 ps
Port registers from the clock's mean, SS   37.0 ps                         11.5 ps
Clock-pin slew at TT                       60 ps                           31.8 ps
Die area of the bounding rectangle         at most 45,917 um2              45,916.5 um2
Static IR drop                             3%                              1.81% (12.7 mV)
SLVT / RVT share of cells                  35% at most / 35% at least      0% / 72.8%
CCMP-128, 11,454-byte MPDUs, B/kcycle      at least 1,067                  1,387
CCMP-128 a lane, B/kcycle                  at least 750                    768
Coverage, lines / branches                 90% / 90%                       98.9% / 98.9%
                                                                           (own bench alone
                                                                           98.9% / 98.8%)
Mutants, all / control logic               26 of 30 / 14 of 20             29 / 18 (own bench
                                                                           alone 28 / 18)
Placed cells                               at most 160,000                 80,344
Power in the workload, TT                                                  97.5 mW
DRC, LVS, router                           no marker                       0, clean, 0
=========================================  ==============================  ================

The clock's mean arrival, to which the chip's tree balances, is 308.4 / 231.4 / 188.4 ps
for ``clk`` and 130.2 / 101.9 / 86.8 ps for ``reg_clk`` at SS / TT / FF.

The five worst paths of each mode, at the corner where each binds:

============  ========  =======  ====================================================================
Mode, check   Corner    Slack    Path
============  ========  =======  ====================================================================
func setup    SS        +38.8    ``u_scanner.open_words[9]`` to ``u_scanner.queue[2][32]``
                        +40.7    ``u_scanner.open_words[9]`` to ``u_scanner.skid[0][43]``
                        +41.9    ``u_scanner.open_words[2]`` to ``u_scanner.skid[0][54]``
                        +42.0    ``u_scanner.open_words[2]`` to ``u_scanner.skid[0][51]``
                        +42.7    ``u_scanner.open_words[2]`` to ``u_scanner.skid[1][34]``
func hold     FF        +10.0    ``u_replay.desc_data[2]`` to ``u_replay.check_desc[12]`` (scan input)
                        +10.1    ``u_replay.desc_data[36]`` to ``u_reorder.rel_desc[29]`` (scan input)
                        +10.4    ``u_drain.pt_tdata[8]`` to ``u_drain.pt_tdata[25]`` (scan input)
                        +10.5    ``u_parser.ing_wdata[61]`` to ``u_parser.ing_wdata[42]`` (scan input)
                        +10.7    ``u_drain.pt_tuser[7]`` to ``u_drain.pt_tkeep[7]`` (scan input)
shift setup   SS        +435.0   ``reg_rst`` to ``u_regs.u_crossing.u_reg_rst_sync.stage1``
                        +509.9   ``u_regs.u_crossing.hold_wdata[6]`` to ``acc_wdata[6]``
                        +513.5   ``hold_addr[1]`` to ``acc_addr[1]``
                        +514.0   ``hold_addr[0]`` to ``acc_addr[0]``
                        +515.4   ``hold_addr[2]`` to ``acc_addr[2]``
shift hold    FF        +10.0    the same five paths as in the functional mode
============  ========  =======  ====================================================================

What limits them. Setup binds on the scanner's queue logic: from the count of open words
through 20 gates to the queue's and the input buffer's write data, with the write select
buffered to 41 loads, and a hold buffer (43 ps) that the hold repair put before the
endpoint's data pin. After their common buffer the capture clock's branch is 6 ps
shorter than the launch's, 21 ps with the derates. The receive data into the input
buffer, release 1.3's worst paths, no longer appear: their port budget now counts from
the same register in the flow as in sign-off (run port-timing-01), and the worst port
setup path is ``desc_ready`` into the replay check at +58.0 ps. Hold binds at the hold
repair's 10 ps aim on scan inputs, where a chain hops from one flop's output to the next
flop's scan input. In shift mode the worst setup paths are the register port's reset
synchronizer and the crossing's held fields, with more than 400 ps to spare.

Mutant survivors, the same as release 1.3's (``runs/mutants-r13-01.rst``; the RTL is
unchanged): 19 (the second reorder SRAM's write enable) among all, 92 (lane 1's GHASH
input count at reset) and 101 (bit 329 of the MPDU table) in control logic. Mutant 18
(a clock gate's test enable) is caught only by the clock-gate bench, so the design's own
bench alone catches 28 of 30.

Wrapper check of the Liberty views against this run (slack in ps, worst over the data
ports):

======  ============  ========  ===========  =======  ==============
Corner  Check         Sign-off  Flat, own    Model    Model less
                                reading               sign-off
======  ============  ========  ===========  =======  ==============
SS      input setup   58.0      48.8         48.8     -9.2
SS      input hold    46.7      45.4         45.7     -1.0
SS      output setup  95.4      72.5         73.6     -21.8
SS      output hold   107.5     77.5         84.2     -23.3
TT      input setup   155.2     152.2        152.4    -2.8
TT      input hold    24.1      24.1         24.2     +0.1
TT      output setup  170.5     145.9        154.8    -15.6
TT      output hold   75.5      53.4         58.3     -17.2
FF      input setup   208.0     205.6        205.8    -2.2
FF      input hold    13.6      13.6         13.7     +0.1
FF      output setup  212.6     194.2        201.0    -11.6
FF      output hold   53.6      40.0         40.7     -12.9
======  ============  ========  ===========  =======  ==============
