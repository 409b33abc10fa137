Run signoff-16: rxsec 2.2 signed off and recorded
=================================================

``make signoff`` from a clean checkout of commit d02991e with an empty build folder and
an empty HOME: release 2.2 from synthesis (layout r22-01, final DEF 0c2e9a2d..., netlist
0fe7a689..., as in ``release/2.2/layout.sha256``) side by side with the rebuilds of
releases 1.2, 1.3, 2.0 and 2.1 from their own sources, three at a time on four threads
each (all four passed their digests), the hand-off views with the LEF check, the pin
comparison and the corner check, then ``signoff run signoff/rxsec.toml -D build=build/flow
-j 4 --record``. Sign-off wrote rxsec's figures to ``runs/signoff.csv``::

    SIGNOFF PASS rxsec: 29 passed; not applicable: lock, antenna, levels, faults, record

The lock check is not applicable in a checkout outside the project's shared folder, as
in CI. ``frozen`` held the ports, the pin shapes, the pin order and the outline to the
rebuilt release 2.1 (0 changes each). ``rebuilt`` held ``views/`` to the new views.
``goals`` passed ``bench_ccmp_max_mpdu_bytes_per_kcycle`` at 1,387 against at least
1,067 and the die area at 45,917 against at most 45,917. The bench's ``r5`` run played
the ``requests`` case with its new first-install and short-MPDU scenarios (16 of 16
bench items passed).

The project's own scripts passed in the same make call after sign-off (70 minutes in
all): the floorplan and layout checks with their bad inputs, the equivalence of the final
netlist to the RTL (EQUIVALENT), releases 1.2 to 2.1 against their digests again, the
derivative's release 1.0 rebuilt from its own sources, the Vt mix, the lane tail and its
sweep with their negative runs, the scan shift through 16 chains of 871 or 872 flops
(13,949), the four-state reset check, the LEF check with its five bad inputs, the pin
comparison and the corner check with theirs, and the wrapper check of the Liberty views
against this run's timing with its bad input.

=========================================  ==============================  ================  ================
Figure                                     Limit or goal                   signoff-16        signoff-15
                                                                                             (release 2.1)
=========================================  ==============================  ================  ================
Setup, functional mode, SS (TT, FF)        0 ps or better                  +33.4 ps          +48.6 ps
                                                                           (+155.0, +206.6)  (+162.2, +211.0)
Hold, functional mode, FF (TT, SS)         0 ps or better                  +9.1 ps           +8.2 ps
                                                                           (+17.0, +29.8)    (+15.6, +29.9)
Setup / hold, shift mode                   0 ps or better                  +488.3 / +9.1 ps  +419.8 / +8.2 ps
Port registers from the clock's mean, SS   37.0 ps                         21.8 ps           13.1 ps
Clock-pin slew at TT                       60 ps                           32.3 ps           31.9 ps
Die area of the bounding rectangle         at most 45,917 um2              45,916.5 um2      45,916.5 um2
Static IR drop                             3%                              1.81% (12.7 mV)   1.75% (12.2 mV)
SLVT / RVT share of cells                  35% at most / 35% at least      0% / 71.6%        0% / 73.9%
CCMP-128, 11,454-byte MPDUs, B/kcycle      at least 1,067                  1,387             1,387
CCMP-128 a lane, B/kcycle                  at least 750                    768               768
Coverage, lines / branches                 90% / 90%                       99.4% / 99.0%     99.4% / 99.0%
Mutants, all / control logic               26 of 30 / 14 of 20             29 / 19           29 / 19
Placed cells                               at most 160,000                 81,375            80,200
Power in the workload, TT                                                  97.1 mW           96.9 mW
DRC, LVS, router                           no marker                       0, clean, 0       0, clean, 0
=========================================  ==============================  ================  ================

The clock's mean arrival, to which the chip's tree balances, is 314.6 / 236.7 / 193.1 ps
for ``clk`` and 140.6 / 103.4 / 83.3 ps for ``reg_clk`` at SS / TT / FF (release 2.1:
252.4 / 191.6 / 157.7 and 141.2 / 106.5 / 87.2 ps). The ``clk`` tree is 62.2 ps longer
at SS than release 2.1's and 6.2 ps longer than release 2.0's (308.4 ps).

The worst paths of each mode, at the corner where each binds:

============  ========  =======  ====================================================================
Mode, check   Corner    Slack    Path
============  ========  =======  ====================================================================
func setup    SS        +33.4    ``u_replay.u_pn_sram`` read data to ``u_reorder.early_fail``
                        +37.5    ``u_parser.ing_we`` to staging bank 4's SRAM (and three more
                                 paths of it up to +41.7)
func hold     FF        +9.1     ``u_replay.desc_data[75]`` to ``u_parser.info[1892]`` (scan in)
                        +9.5     ``u_drain.pt_tdata[49]`` to ``u_drain.skid_data[23]``
                        +9.8     ``u_replay.desc_data[13]`` to ``u_replay.desc_data[113]`` (scan in)
shift setup   SS        +488.3   ``reg_rst`` to ``u_regs.u_crossing.u_reg_rst_sync.stage1``
                        +509.8   ``hold_wdata[30]`` to ``acc_wdata[30]``
shift hold    FF        +9.1     the same paths as in the functional mode
============  ========  =======  ====================================================================

What limits them. Setup binds on the early replay check's read of the PN SRAM and on
the parser's write enable into staging, both logic that the mend did not touch, and the
context selects of the mended ``session_candidate`` are not among them. Hold binds on
scan-chain hops at the ECO's 10 ps aim.

The wrapper check of the Liberty views against this run passed: no model is more than
5 ps optimistic against sign-off, and the worst difference is the output hold at SS,
which the model reads 27.4 ps pessimistic.

The port registers lie 21.8 ps from the clock's mean at SS (``u_staging.bank_out[193]``
at 336.4 ps against a mean of 314.6 ps), within the limit of 37.0 ps but 8.7 ps further
than release 2.1's. We did not trace it further than that register.

Mutant survivors: 19 (the second reorder SRAM's write enable) among all, 100 (bit 329 of
the MPDU table) in control logic, as in release 2.1; mutant 92 is proved equivalent.

CI (``.ci/run``, ``make ci``) passed on a clean checkout of the same commit with an empty
HOME in 21 minutes, run beside this call's last part and the derivative's sign-off.

Not run in this call: a release run at the release bars, and the derivative's own
sign-off, which followed as signoff-s32-06.
