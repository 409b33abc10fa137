signoff-04: the release run, SIGNOFF PASS at the release bars
=============================================================

``make -j2 signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 40515ce beside
the locked limits, with an empty build folder. The make call rebuilt the flow from
synthesis to GDS and the hand-off views, ran the whole sign-off with ``--release`` (which
compares the figures with ``runs/signoff.csv`` instead of writing it) and then the
project's own scripts. It took 72 minutes. The verdict::

  SIGNOFF PASS rxsec: 30 passed; not applicable: frozen, antenna, levels, faults

The lock check compared ``signoff/rxsec.limits.toml`` with the locked limits and passed,
``rebuilt`` held the committed LEF and Liberty equal to the ones just built, and
``record`` found all 18 recorded figures within their bounds. The own scripts passed in
the same make call: floorplan and layout checks, equivalence (EQUIVALENT, exit 0), Vt mix,
the CCMP-128 tail, scan shift, the four-state reset check and the wrapper check of the
timing models, each with its bad inputs failing as they should.

At the release bars the mutant check counts the design's own bench alone, without the
clock gating bench:

=============================  ================  =============  =============
Figure                         Limit             signoff-03     signoff-04
=============================  ================  =============  =============
Setup slack (func, SS)         0 or better       +29.4 ps       +29.4 ps
Hold slack (func, FF)          0 or better       +8.0 ps        +8.0 ps
IR drop                        3%                2.37%          2.37%
Clock-pin slew (TT)            60 ps             46.6 ps        46.6 ps
Power (workload, TT)                             96.9 mW        96.9 mW
Lines / branches covered       90% / 90%         98.9 / 98.7    98.9 / 98.6
Mutants caught (all)           26/30             29/30          28/30
Mutants caught (control)       14/20             18/20          19/20
=============================  ================  =============  =============

The survivors are 18 (lane 1's clock-gate test enable, caught only by the clock gating
bench, which does not count at a release), 19 (the second reorder SRAM's write enable)
and 101 (bit 329 of the MPDU table). Mutant 90 is caught by ``r5``'s new scenario. The
layout is the same as in signoff-03 and route-04.

Not judged by this run: the DRC windows that it did not draw (98 of 486), IR drop with
real bump positions, and the router markers at the notch pins, which the project's own
layout check holds as a tool item.
