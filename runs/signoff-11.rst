Run signoff-11: rxsec 1.3 signed off and recorded
=================================================

``make signoff`` from a clean checkout of commit 6807d1a with an empty build folder, on
four threads: release 1.3 from synthesis (layout r13-07, final DEF 0070f671..., as in
``release/1.3/layout.sha256``), the hand-off views, release 1.2 rebuilt from its own
sources and held to signoff-07's digests (passed; it left CI for time and runs here),
then ``signoff run signoff/rxsec.toml -D build=build/flow -j 4 --record``. Sign-off
wrote rxsec's 27 figures to ``runs/signoff.csv``::

    SIGNOFF PASS rxsec: 29 passed; not applicable: lock, antenna, levels, faults, record

The lock check is not applicable in a checkout outside the project's shared folder, as
in CI. ``frozen`` held the ports, pins, pin order and outline to the rebuilt release 1.2
(4 of 4). It does not hold the placement, the clock tree, the wires or the timing
models, which are new in this release. The LEF is release 1.2's byte for byte, which
``rebuilt`` holds against ``views/``. ``goals`` passed ``bench_ccmp_max_mpdu_bytes_per_kcycle``
at 1,387 against at least 1,067.

The project's own scripts passed in the same make call after sign-off (119 min in all):
floorplan and layout checks with their bad inputs, the equivalence of the final netlist
to the RTL (EQUIVALENT), release 1.2's layout against its digests, the derivative's
synthesis and layout rebuilt and held to its release's digests, the Vt mix, the lane
tail and its sweep with their negative runs, the scan shift through 16 chains of 867 or
868 flops (13,885), the four-state reset check, the LEF check with its bad inputs, and
the wrapper check of the Liberty views against this run's timing (no model more than
5 ps optimistic) with its bad input.

=========================================  ==============================  ================
Figure                                     Limit or goal                   signoff-11
=========================================  ==============================  ================
Setup, functional mode, SS (TT, FF)        0 ps or better                  +22.8 ps
                                                                           (+144.6, +197.5)
Hold, functional mode, FF (TT, SS)         0 ps or better                  +10.0 ps
                                                                           (+18.1, +30.2)
Setup / hold, shift mode                   0 ps or better                  +490.5 / +10.0 ps
Port registers from the clock's mean, SS   37.0 ps                         11.2 ps
Clock-pin slew at TT                       60 ps                           31.6 ps
Die area of the bounding rectangle         at most 45,917 um2              45,916.5 um2
Static IR drop                             3%                              1.89% (13.2 mV)
SLVT / RVT share of cells                  35% at most / 35% at least      0% / 68.6%
CCMP-128, 11,454-byte MPDUs, B/kcycle      at least 1,067                  1,387
CCMP-128 a lane, B/kcycle                  at least 750                    768
Coverage, lines / branches                 90% / 90%                       98.9% / 98.9%
Mutants, all / control logic               26 of 30 / 14 of 20             29 / 18 (own bench
                                                                           alone 28 / 18)
Placed cells                               at most 160,000                 81,375
Power in the workload, TT                                                  97.5 mW
DRC, LVS, router                           no marker                       0, clean, 0
=========================================  ==============================  ================

The clock's mean arrival, to which the chip's tree balances, is 314.0 / 235.0 / 190.7 ps
for ``clk`` and 138.9 / 102.9 / 83.0 ps for ``reg_clk`` at SS / TT / FF.

The five worst paths of each mode, at the corner where each binds:

============  ========  =======  ====================================================================
Mode, check   Corner    Slack    Path
============  ========  =======  ====================================================================
func setup    SS        +22.8    ``rx_tdata[53]`` to ``u_scanner.skid[1][66]``
                        +23.0    ``rx_tdata[49]`` to ``u_scanner.skid[1][62]``
                        +25.5    ``rx_tdata[5]`` to ``u_scanner.skid[0][18]``
                        +26.7    ``rx_tdata[14]`` to ``u_scanner.skid[0][27]``
                        +27.3    ``rx_tdata[53]`` to ``u_scanner.skid[0][66]``
func hold     FF        +10.0    ``u_replay.desc_data[72]`` to ``u_reorder.rel_desc[44]`` (scan input)
                        +10.1    ``u_replay.desc_data[97]`` to ``u_replay.check_desc[108]`` (scan input)
                        +10.4    ``u_drain.pt_tdata[12]`` to ``u_drain.skid_data[10]`` (scan input)
                        +10.4    ``u_drain.pt_tdata[28]`` to ``u_drain.pt_tdata[25]`` (scan input)
                        +10.5    ``u_replay.desc_data[48]`` to ``u_replay.desc_data[72]`` (scan input)
shift setup   SS        +490.5   ``reg_rst`` to ``u_regs.u_crossing.u_reg_rst_sync.stage1``
                        +513.3   ``u_regs.u_crossing.hold_wdata[1]`` to ``acc_wdata[1]``
                        +515.8   ``hold_wdata[6]`` to ``acc_wdata[6]``
                        +516.5   ``hold_wdata[12]`` to ``acc_wdata[12]``
                        +516.9   ``hold_wdata[11]`` to ``acc_wdata[11]``
shift hold    FF        +10.0    the same five paths as in the functional mode
============  ========  =======  ====================================================================

Setup binds on the receive data into the scanner's input buffer. Its budget counts from
the mean arrival at sign-off's reference register (``u_parser.job[291]``, 337.4 ps at SS
on the late side), while the input buffer's register is reached at 288.0 ps on the early
side, and the worst path carries six hold buffers (213 ps) that the hold repair before
routing put there. Sign-off reads +57 to +59 ps of hold at FF on those registers' data
inputs, so part of that padding could go, but that was not tried. The flow's own final
timing put the reference arrival at 325.1 ps, 12 ps earlier than sign-off, and read
+35.8 ps on the same paths.
Release 1.0's +29.4 ps was not reached; the first recorded run on r13-05 (signoff-10)
had +43.2 ps but failed the static drop. Hold binds at FF on scan inputs, which the
flow repairs to 10 ps.

The mutant check drew 30 mutants over all modules and 20 in control logic and caught 29
and 18 (28 and 18 by the design's own bench alone, which binds at a release). The
survivors are 19 (the second reorder SRAM's write enable stuck at 1), 92 (lane 1's GHASH
input count reset to 64, which every job reloads before it is read) and 101 (bit 329 of
the MPDU table), each measured or argued in ``runs/mutants-r13-01.rst``.
