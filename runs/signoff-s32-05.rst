Run signoff-s32-05: rxsec_s32 1.1 signed off and recorded
=========================================================

``make signoff VARIANT=s32`` from a clean checkout of commit c3cb34a with an empty build
folder and an empty HOME: release 1.1 from synthesis (layout s32-08) side by side with
the rebuild of the derivative's release 1.0 from its own sources (synthesis and layout
held to its digests), the hand-off views with the LEF check, the pin comparison with
release 1.0's LEF (414 pins unchanged) and the corner check, then ``signoff run
signoff/rxsec_s32.toml -D build=build/s32 -j 4 --record``. Sign-off wrote the
derivative's figures to ``runs/signoff.csv`` beside ``rxsec``'s of signoff-15::

    SIGNOFF PASS rxsec_s32: 29 passed; not applicable: lock, antenna, levels, faults, record

``frozen`` held the ports, the pin shapes, the pin order and the outline to the rebuilt
release 1.0 (0 changes each). ``rebuilt`` held ``views/rxsec_s32/`` to the new views.
The own scripts passed in the same make call (72 minutes in all): floorplan and layout
checks, equivalence (EQUIVALENT), release 1.0 against its digests again, the Vt mix, the
lane tail, the scan shift through 16 chains of 909 or 910 flops (14,559), the four-state
reset check, and the wrapper check of the views against this run with its bad input.
Two runs before it stopped early (signoff-s32-03 and signoff-s32-04, see
``runs/r21-layout.rst``).

=========================================  ==============================  ================
Figure                                     Limit or goal                   signoff-s32-05
=========================================  ==============================  ================
Setup, functional mode, SS (TT, FF)        0 ps or better                  +29.2 ps
                                                                           (+148.4, +202.0)
Hold, functional mode, FF (TT, SS)         0 ps or better                  +11.3 ps
                                                                           (+22.8, +36.2)
Setup / hold, shift mode                   0 ps or better                  +445.9 / +11.3 ps
Port registers from the clock's mean, SS   37.0 ps                         35.2 ps
Clock-pin slew at TT                       60 ps                           36.1 ps
Die area of the bounding rectangle         at most 57,954 um2              57,953.8 um2
Static IR drop                             3%                              1.74% (12.2 mV)
SLVT / RVT share of cells                  35% at most / 35% at least      0% / 68.9%
CCMP-128, 11,454-byte MPDUs, B/kcycle      at least 1,067                  1,591
CCMP-128 a lane, B/kcycle                  at least 750                    769
Coverage, lines / branches                 90% / 90%                       99.4% / 99.0%
Mutants, all / control logic               26 of 30 / 14 of 20             28 / 20
Placed cells                               at most 170,000                 88,350
Power in the workload, TT                                                  120.6 mW
DRC, LVS, router                           no marker                       0, clean, 0
=========================================  ==============================  ================

The clock's mean arrival is 334.7 / 252.4 / 206.1 ps for ``clk`` and 163.2 / 130.4 /
112.0 ps for ``reg_clk`` at SS / TT / FF.

The worst setup paths at SS are the PN SRAM's read data into the early replay check's
compare (+29.2 ps, an estimate on the typical-only SRAM view) and the parser's length
arithmetic (+38.7 to +40.0 ps). Hold at FF binds at the ECO's 10 ps aim inside the lanes
and on the key schedule's write data into lane 0's key SRAM (+11.3 ps). The port
registers lie 35.2 ps from the clock's mean, within the 37.0 ps limit but 4.5 ps further
than release 1.0's 30.7 ps; the figure was not traced to single registers.

Mutant survivors: 11 (the drain's fence, plaintext beats later, which no promise bounds)
and 20 (no port event moved), the same as release 1.0's (``runs/mutants-r13-01.rst``);
22 and 24 were proved equivalent.

Wrapper check (slack in ps, worst over the data ports; no model is more than 5 ps
optimistic against sign-off):

======  ============  ========  ===========  =======  ==============
Corner  Check         Sign-off  Layout tool  Liberty  Liberty less
                                                      sign-off
======  ============  ========  ===========  =======  ==============
SS      input setup   49.4      40.5         40.8     -8.6
SS      input hold    56.3      55.8         57.0     +0.7
SS      output setup  113.3     92.1         92.6     -20.7
SS      output hold   117.1     91.0         90.5     -26.6
TT      input setup   148.4     148.4        148.7    +0.2
TT      input hold    33.9      32.4         34.0     +0.1
TT      output setup  182.2     159.6        164.2    -18.0
TT      output hold   79.3      59.1         61.2     -18.2
FF      input setup   202.0     202.5        202.8    +0.9
FF      input hold    20.8      20.0         20.9     +0.1
FF      output setup  221.5     203.3        207.0    -14.5
FF      output hold   55.1      40.7         41.7     -13.4
======  ============  ========  ===========  =======  ==============

Not run: a release run at the release bars.
