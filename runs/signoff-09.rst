Run signoff-09: rxsec release 1.2 rebuilt and signed off on the parameterized RTL
=================================================================================

``make signoff`` from a clean checkout of commit 8b552f0 with an empty build folder, on
four threads (82 min 21 s). The RTL now takes the staging bank count from its
configuration package, the flow has the derivative's switches (off for ``rxsec``), and the
bench has the derivative's and the survivors' scenarios::

    SIGNOFF PASS rxsec: 30 passed; not applicable: antenna, levels, faults, record

The flow rebuilt releases 1.0, 1.1 and 1.2 against their digests, and ``make
check-release`` found release 1.2's final DEF and netlist byte for byte (sha256
f4d3c0d5... and 8ea36f78...). ``make equivalence-release`` proved the current RTL's
netlist equal to release 1.2's. The 21 recorded figures it wrote to ``runs/signoff.csv``
are the ones signoff-07 wrote, so the file did not change: setup +7.4 ps at SS, hold
+9.3 ps at FF, IR drop 2.40%, 97.6 mW, 79,707 cells. The mutant check caught 29 of 30
and 19 of 20 (with the clock gating bench; the design's own bench is what a release
counts), coverage 98.9% of lines and branches. The own scripts (floorplan and layout
checks, both equivalence checks, Vt mix, lane tail, scan shift through 16 chains of 867 or
868 flops, four-state reset check) and the hand-off wrapper check passed in the same make
call. Not run: ``--release`` on this commit.
