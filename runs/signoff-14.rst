Run signoff-14: rxsec 2.0 at the release bars
=============================================

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit 5ca5ae2, which
adds signoff-13's record and the release 2.0 documents to d7ef578, with an empty build
folder and an empty HOME, on four threads per job: release 2.0 from synthesis beside the
rebuilds of releases 1.2 and 1.3 (both held to their digests), the hand-off views, then
``signoff run signoff/rxsec.toml -D build=build/flow -j 4 --release``::

    SIGNOFF PASS rxsec: 30 passed; not applicable: lock, antenna, levels, faults

* ``record``: 29 of 29 items passed, every figure equal to signoff-13's (setup
  0.038754 ns, hold 0.009998 ns, cell area 11,998 um2, power 97.465 mW, wire length
  683,669 um among them).
* The layout is signoff-13's byte for byte: final DEF d4a48e1c..., final netlist
  adb0ee59..., as in ``release/2.0/layout.sha256``.
* ``frozen``: ports 0 changes, pin order 0 changes (three notch-edge pins excepted, as in
  signoff-13). ``rebuilt``: the kept LEF and Liberty equal the new build (4 of 4).
* ``goals``: 3 of 3, ``bench_ccmp_max_mpdu_bytes_per_kcycle`` 1,387 against at least
  1,067.
* At the release bars the mutant check counts the design's own bench alone: 28 of 30 and
  18 of 20 in control logic (bars 26 and 14); survivors 18 (a clock gate's test enable,
  caught by the clock-gate bench in the recorded run), 19, 92 and 101, the same as
  release 1.3's. Coverage by the design's own bench: 98.9% of lines, 98.8% of branches.

The project's own scripts passed in the same make call (101 minutes in all): floorplan
and layout checks with their bad inputs, equivalence (EQUIVALENT), releases 1.2 and 1.3
again against their digests, the derivative's synthesis and layout against its
release's digests, the Vt mix, the lane tail and its sweep, the scan shift through 16
chains (13,885 flops), the four-state reset check, the LEF check, the pin comparison
with release 1.3's LEF and the corner check with their bad inputs, and the wrapper
check with its bad input.
