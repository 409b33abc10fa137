Run signoff-s32-06: rxsec_s32 1.2 signed off and recorded
=========================================================

``make signoff VARIANT=s32`` from a clean checkout of commit d02991e with an empty build
folder and an empty HOME: release 1.2 from synthesis (layout s32-09, final DEF
6910ff6d..., the same as the layout run's) beside the rebuild of release 1.0 from its
own sources (synthesis and layout held to its digests), the hand-off views with their
checks, then ``signoff run signoff/rxsec_s32.toml -D build=build/s32 -j 4 --record``,
which wrote the derivative's figures to ``runs/signoff.csv``::

    SIGNOFF PASS rxsec_s32: 29 passed; not applicable: lock, antenna, levels, faults, record

``frozen`` held the ports, the pin shapes, the pin order and the outline to the rebuilt
release 1.0 (0 changes each), and ``rebuilt`` held ``views/rxsec_s32/`` to the new
views. ``goals`` passed the 11,454-byte CCMP-128 rate at 1,591 against at least 1,067
and the die area at 57,954 against at most 57,954. The project's own scripts passed in
the same make call (67 minutes in all): floorplan and layout checks, equivalence
(EQUIVALENT), release 1.0 against its digests, the Vt mix, the lane tail, the scan
shift through 16 chains of 909 or 910 flops (14,555), the four-state reset check, the
LEF, pin and corner checks with their bad inputs and the wrapper check with its bad
input (no model more than 5 ps optimistic against sign-off).

=========================================  ==============================  ================  ================
Figure                                     Limit or goal                   signoff-s32-06    signoff-s32-05
                                                                                             (release 1.1)
=========================================  ==============================  ================  ================
Setup, functional mode, SS (TT, FF)        0 ps or better                  +19.5 ps          +29.2 ps
                                                                           (+133.6, +193.2)
Hold, functional mode, FF (TT, SS)         0 ps or better                  +12.4 ps          +11.3 ps
                                                                           (+23.0, +36.6)    (SS +36.2)
Setup / hold, shift mode                   0 ps or better                  +462.6 / +12.4    +445.9 / +11.3
Port registers from the clock's mean, SS   37.0 ps                         29.2 ps           35.2 ps
Clock-pin slew at TT                       60 ps                           31.6 ps           36.1 ps
Static IR drop                             3%                              1.74% (12.2 mV)   1.74% (12.2 mV)
SLVT / RVT share of cells                  35% at most / 35% at least      0% / 69.0%        0% / 68.9%
Coverage, lines / branches                 90% / 90%                       99.4% / 99.0%     99.4% / 99.0%
Mutants, all / control logic               26 of 30 / 14 of 20             28 / 20           28 / 20
Placed cells                               at most 170,000                 89,369            88,350
Power in the workload, TT                                                  121.2 mW          120.6 mW
DRC, LVS, router                           no marker                       0, clean, 0       0, clean, 0
=========================================  ==============================  ================  ================

The clock's mean arrival is 358.9 / 272.2 / 223.6 ps for ``clk`` and 153.6 / 118.6 /
99.1 ps for ``reg_clk`` at SS / TT / FF (release 1.1: 334.7 and 163.2 ps at SS).

Setup binds on the receive inputs into the scanner's input buffer (``rx_tkeep[6]`` to
``u_scanner.skid[1][11]`` at +19.5 ps, the next four within 2.1 ps of it), port paths
at the 330 ps input budget that the mend did not touch. Hold binds on scan-chain hops
in the lanes' round-key registers at +12.4 ps. Mutant survivors: 11 and 20, as in
releases 1.0 and 1.1; mutants 22 and 24 are proved equivalent.

Not run: a release run at the release bars.
