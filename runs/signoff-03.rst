signoff-03: SIGNOFF PASS from a clean checkout
==============================================

``make -j2 signoff`` in a fresh clone of commit 06bae4f, with an empty build folder. One
make call rebuilt the flow from synthesis to GDS, built the hand-off views, ran the whole
sign-off with ``--record`` and then the project's own scripts. It took 68 minutes. The
layout is byte for byte that of route-04 (same DEF and netlist), since the RTL changes
after the freeze touched an assertion and two comments only. The verdict::

  SIGNOFF PASS rxsec: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The clone stood outside the project's usual place, so the lock check found no locked
limits beside it and was not applicable. ``make ci`` at commit dd6be77, the next commit
with the same limits file, ran in a clone beside the locked limits, and its lock check
passed. ``record`` wrote its figures to
``runs/signoff.csv``, where they came out equal to those of signoff-02.

The own scripts passed in the same make call: the floorplan and layout checks (with the
154 notch markers matched by the ``layout:router_notch`` row of ``signoff/pending``),
equivalence of the final netlist to the RTL (EQUIVALENT, exit 0), Vt mix, the CCMP-128
tail (23 cycles), scan shift through 16 chains of 852 to 853 flops, the four-state reset
check, and the wrapper check of the three timing models against this run's port slack.

=============================  ================  =============  =============
Figure                         Limit             signoff-02     signoff-03
=============================  ================  =============  =============
Setup slack (func, SS)         0 or better       +29.4 ps       +29.4 ps
Hold slack (func, FF)          0 or better       +8.0 ps        +8.0 ps
Hold slack (func, SS)          0 or better       +29.6 ps       +29.6 ps
Setup slack (shift, SS)        0 or better       +368.1 ps      +368.1 ps
Clock-pin slew (TT)            60 ps             46.6 ps        46.6 ps
Port registers from the mean   37 ps             21.7 ps        21.7 ps
IR drop                        3%                2.37%          2.37%
Power (workload, TT)                             96.9 mW        96.9 mW
DRC markers (judged rules)     0                 0              0
Router violations              0                 0              0
Placed cells                                     78,126         78,126
Die area (goal)                45,917 um2                       45,916.5 um2
Lines / branches covered       90% / 90%         98.6 / 98.5    98.9 / 98.7
Mutants caught (all, control)  26/30, 14/20      27/30, 17/20   29/30, 18/20
Throughput a lane              750               768            768
=============================  ================  =============  =============

The mutant check left survivors 19 (the second reorder SRAM's write enable stuck at 1),
90 (a lane request queue's write flag) and 101 (bit 329 of the MPDU table). Mutant 90
is caught by the ``r5`` scenario added after this commit (run signoff-04). One of the 29
caught, mutant 18 (lane 1's clock-gate test enable), is caught only by the clock gating
bench, which does not count at a release.

Not judged by this run: the DRC windows that it did not draw (98 of 486), and IR drop
with real bump positions (the mesh was fed at every M9 pin shape).
