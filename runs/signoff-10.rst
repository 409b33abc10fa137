Run signoff-10: rxsec 1.3's first sign-off, failed on static drop
=================================================================

``make signoff`` from a clean checkout of commit 9d4b770 with an empty build folder, on
four threads: release 1.3 from synthesis (layout r13-05, final DEF e8c3a0d3...), the
hand-off views, the rebuild of release 1.2 against its digests (passed), then
``signoff run signoff/rxsec.toml -D build=build/flow -j 4 --record`` (102 min in all)::

    SIGNOFF FAIL rxsec (not signed off): 28 passed; failed: ir; not applicable: lock, antenna, levels, faults, record

The one failure::

    FAIL  ir           1 of 2 items passed, 2946 s
            fail drop/VSS: 3.5209 % (at most 3), 24.6 mV at clkbuf_leaf_309_clk (114.588, 94.5)

Because sign-off failed, the make call stopped before the project's own scripts, and the
figures that it wrote to ``runs/signoff.csv`` in that checkout were not committed. The
lock check is not applicable in a checkout outside the project's shared folder, as in CI.

Every other check passed, among them frozen (ports, pins, pin order and outline against
the rebuilt release 1.2), rebuilt (the LEF and Liberty against ``views/``), goals
(``bench_ccmp_max_mpdu_bytes_per_kcycle`` 1,387 against at least 1,067), gatesim (24 of
24), DRC (0) and LVS. Its figures:

=========================================  ==============================  ================
Figure                                     Limit or goal                   signoff-10
=========================================  ==============================  ================
Setup, functional mode, SS (TT, FF)        0 ps or better                  +43.2 ps
                                                                           (+152.4, +206.7)
Hold, functional mode, FF (TT, SS)         0 ps or better                  +9.6 ps
                                                                           (+17.3, +29.5)
Setup / hold, shift mode                   0 ps or better                  +384.4 / +9.6 ps
Port registers from the clock's mean, SS   37.0 ps                         17.7 ps
Clock-pin slew at TT                       60 ps                           45.3 ps
Static IR drop                             3%                              3.52% (24.6 mV)
Power in the workload, TT                                                  98.0 mW
Mutants, all / control logic               26 of 30 / 14 of 20             29 / 18
Placed cells                                                               81,071
=========================================  ==============================  ================

The drop was confined to one short row piece under lane 1's guide, where the clock
tree had put eight leaf buffers within 3 um. Runs r13-06 and r13-07 (``runs/r13-layout.rst``)
removed the guides before the tree, and r13-07, with all three removed, read 1.89%.
That layout went to the next recorded run.
