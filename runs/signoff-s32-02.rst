Run signoff-s32-02: rxsec_s32 at the release bars
=================================================

``make signoff VARIANT=s32 SIGNOFF_FLAGS=--release`` from a clean checkout of commit
05ee961, which adds only the recorded run's figures (``runs/signoff.csv``) and its run
record to 11dc339, with an empty build folder and four threads (98 min 37 s)::

    SIGNOFF PASS rxsec_s32: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared the run's 27 main figures with those that signoff-s32-01
wrote and passed them all. The layout is byte for byte that of signoff-s32-01 (final DEF
sha256 3993ec21...), and so is every figure of its table: setup +30.4 ps at SS, hold
+11.0 ps at FF, shift +496.1 / +11.0 ps, IR drop 1.74%, 120.7 mW, 85,061 cells,
1,591 payload bytes per 1,000 cycles with 11,454-byte CCMP-128 MPDUs. At the release bars
the mutant check counts the design's own bench alone: 26 of 30 and 18 of 20, with the
survivors that run signoff-s32-01 lists (the bench of 05ee961 is that of 11dc339). The
own scripts, the hand-off views and the wrapper check passed in the same make call.

The commits after 05ee961 add the scenarios for those survivors (28 of 30 and 20 of 20 by
sign-off's mutant check, run mutants-s32-01, and 24 of 24 at gate level), pictures and
documents. The derivative's RTL, flow and layout are those of 11dc339.
