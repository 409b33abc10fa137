signoff-12: release 1.3's release run, SIGNOFF PASS at the release bars
=======================================================================

``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit 41d5bc3, which adds
signoff-11's record and documents to 6807d1a, with an empty build folder and an empty
HOME, on four threads. The make call built release 1.3 from synthesis to GDS, the
hand-off views and release 1.2 from its own sources (held to signoff-07's digests), ran
the whole sign-off at the release bars, comparing the figures with ``runs/signoff.csv``
of run signoff-11, and then the project's own scripts. The verdict::

  SIGNOFF PASS rxsec: 30 passed; not applicable: lock, antenna, levels, faults
  PASS  frozen       4 of 4 items passed
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       29 of 29 items passed, 0 s

The lock check is not applicable in a checkout outside the project's shared folder, as
in CI. ``record`` found every one of the 27 recorded figures equal to signoff-11's, and
no figure that the record lacks. ``frozen`` held the ports, pins, pin order and outline
to the rebuilt release 1.2 (0 changes each). ``goals`` passed
``bench_ccmp_max_mpdu_bytes_per_kcycle`` at 1,387 against at least 1,067, the lane's
CCMP-128 rate at 768 against at least 750 and the die area at 45,917 um2 against at
most 45,917.

The final DEF and netlist are those of signoff-11 and of ``release/1.3/layout.sha256``
(final DEF 0070f671..., netlist ed6e385f...), and every figure equals that run's: setup
+22.8 ps at SS, hold +10.0 ps at FF, power 97.5 mW, 58,532 timed endpoints, 14
exceptions over 332 endpoints, cell area 12,084 um2. The five worst paths of each mode
are those that ``runs/signoff-11.rst`` lists.

At the release bars the mutant check counts the design's own bench alone: 28 of 30
mutants and 18 of 20 in control logic caught (bars 26 and 14). The survivors are 18
(caught only by the clock gating bench, which does not count at a release), 19, 92 and
101, as in signoff-11 and argued in ``runs/mutants-r13-01.rst``. Coverage by the
design's bench was 98.9% of lines and 98.8% of branches. ``drc`` ran on 98 of the die's
486 windows at the default draw and found no judged marker. Sign-off took 90
minutes of the make call.

The own scripts passed in the same make call after sign-off (125 minutes for the whole
call): floorplan and layout checks with their bad inputs, the equivalence of the final
netlist to the RTL (EQUIVALENT), release 1.2's layout (with releases 1.1 and 1.0 below
it) against its digests, the derivative's synthesis and layout rebuilt and held to its
release's digests, the Vt mix (68.6% RVT, 31.4% LVT, no SLVT), the lane tail and its sweep
(846 clean CCMP-128 jobs at 23 cycles) with their negative runs, the scan shift through 16
chains of 867 or 868 flops (13,885), the four-state reset check, the LEF check with its bad
inputs, and the wrapper check of the Liberty views against this run's timing (no model
more than 5 ps optimistic) with its bad input.

CI of the same commit (``.ci/run`` on a clean checkout of 41d5bc3 with an empty HOME,
beside this run) passed in 60 minutes.
