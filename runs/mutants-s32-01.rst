mutants-s32-01: the derivative's mutant draw and scenarios for its survivors
============================================================================

The sign-off draws the mutants of ``rxsec_s32`` from the derivative's own
netlist, so the draw is not rxsec's, although both share the RTL and the
testbench. We ran ``signoff run signoff/rxsec_s32.toml --only
design,bench,coverage,mutants -j 4`` at commit 11dc339, wrote scenarios for
four of its six survivors, and ran the check again with them, each run with
its own ``--out``. The RTL is that of 11dc339 in every run. Both runs drew the
same 52 mutants in the same places with the same numbers, two of them proved
equivalent and replaced.

Before, on the bench of 11dc339::

  PASS  bench        16 of 16 items passed, 138 s
  PASS  coverage     3 of 3 items passed, 199 s
  PASS  mutants      2 of 2 items passed, 701 s
          note: all: 86.7% by the design's own bench alone, which is what binds at a release
          note: control: 90.0% by the design's own bench alone, which is what binds at a release

After, with the new scenarios::

  PASS  bench        16 of 16 items passed, 127 s
  PASS  coverage     3 of 3 items passed, 175 s
  PASS  mutants      2 of 2 items passed, 625 s
          note: all: 93.3% by the design's own bench alone, which is what binds at a release
          note: survivor 11 (all): rtl/rxsec_drain.sv:256: bit 1 of a constant inverted in 'read_state == READ_HEADER', ...
          note: survivor 20 (all): bit 0 of a constant inverted in 'memwr_v2', in the logic of u_rxsec.u_staging.lane_read ...
          note: control: 100.0% by the design's own bench alone, which is what binds at a release

That is 26 of 30 and 18 of 20 before, exactly at the bars, and 28 of 30 and
20 of 20 after. Coverage by the design's bench stayed at 98.9% of lines and
98.8% of branches. The whole runs took 11 min 43 s and 10 min 27 s, beside
another sign-off.

New scenarios
-------------

The end of ``m3_windows`` now holds one MPDU behind a hole in each of the
four sessions (context 12) while ``HOLE_TIMEOUT`` is 0, waits 2,000 cycles so
that every timer is past the bound of 1,024 cycles, and then writes 1, which
fires all four timeouts in one cycle. ``HOLE_TIMEOUT`` goes back to 0 400
cycles later, and the four missing MPDUs then arrive and must be old. Mutant 1
makes the engine's take of session 1's timeout also clear session 2's pending
timeout, so session 2 keeps its MPDU, its timer starts again and is stopped by
the write of 0, and its missing MPDU fills the hole::

  24153.230 ns, cycle 32639: descriptor 81: got a00100524042ebc4012d000000000002, expected a00100514042abc3012d000000000002
  BENCH FAIL

The end of ``r4`` now has, twice over, four sessions of context 14 that hold
127 MPDUs each behind a hole. Every odd step carries the PN of the step
before it, so the replay check must mark every second released MPDU as a
replay. The four missing MPDUs release 512 in a row while context 15 is
installed 12 times, with idle times of 110 to 146 cycles between the
``INSTALL`` writes, so that each install's starting PN write meets the checks
at another point. Mutant 13 lets that write start in the cycle in which a
check reads its counter, and the check's write-back is lost. When the lost
write is that of a genuine MPDU, the replay after it passes::

  52630.650 ns, cycle 71122: descriptor 735: got a001042e802a29e00071000000000039, expected a101042e802a29e00071000000000039
  BENCH FAIL

A probe on the RTL counted 6 to 10 installs in the whole run that begin their
PN write in such a cycle, 4 or 5 of them on a check that passes (seeds 1 to
3). A copy of the RTL with the mutant applied by hand failed ``r4`` with each
of the seeds 1 to 20 in Verilator, on both designs, and so did sign-off's
mutant build of the derivative. Without the mutant both copies pass with every
one of these seeds. The earlier burst of ``r4`` released 128 MPDUs with rising
PNs on one class, so a lost write there was overwritten by the next one.

The end of ``resets`` now abandons a register access one cycle after it
starts and requests the next one in the following cycle, twice. First a
``HOLE_TIMEOUT`` write is abandoned for a ``KEYMAP5`` read while ``rst_n`` is
low, so that the write waits on the register side until the core leaves
reset. Mutant 95 loads the held address in every ``reg_clk`` cycle, so the
write is done at ``KEYMAP5``::

  242959.870 ns, cycle 328324: access abandoned in a core reset: register 025 read 00000015, expected 00000000

Then, with no reset, a ``HOLE_TIMEOUT`` read is abandoned for a
``CAPABILITY`` read. Mutant 105 never marks the first access as abandoned, so
its acknowledge, with ``HOLE_TIMEOUT``'s value, answers the second::

  243169.870 ns, cycle 328608: access abandoned: register 000 read 00000aa0, expected 52581040

The expected values of these two steps are the register reset values and
values written by the bench, as in the other steps of the reset run. The
interface specification leaves open whether an abandoned write is done, so
the bench reads no register that it wrote.

Each scenario also failed on a copy of the RTL with its mutant applied by hand,
in Verilator and in the four-state simulator, and passed on the RTL as it is.
The copies failed at the same descriptor or register read as sign-off's build,
but for ``r4`` in the four-state simulator, whose back-pressure draws differ
and which failed at another replay (descriptor 683). The ``m3_windows`` scenario
failed with the mutant at seeds 1 to 12 (sign-off's build) and with 30% gaps
and 50% back-pressure at seeds 1 to 3 (both designs), and ``resets`` failed
with both mutants at seeds 1 to 4. ``tests/gen_cases.py`` writes the two
cases from the reference model. Regenerated, the cases other than ``r4`` and
``m3_windows`` came out byte for byte as before, and those two only gained
records at their ends.

Survivors
---------

==========  ==========================================  ========  ========  ==========================
Mutant      Change                                      Before    After     What it moves
==========  ==========================================  ========  ========  ==========================
1           reorder, a timeout taken for session 1      survived  caught    session 2's hole timeout,
            also clears session 2's pending timeout                         1,024 cycles later
11          drain, ``read_state == READ_WAIT`` where    survived  survived  plaintext beats, up to 6
            ``READ_HEADER`` stands in the fence                             cycles later
            selection
13          replay check, a starting PN write may       survived  caught    a counter write-back, so a
            begin while a check reads its counter                           replay can pass
20          staging, lane 0's read valid set in the     survived  survived  nothing
            second return stage during a core reset
95          register port, ``hold_addr`` loaded in      survived  caught    an abandoned write's
            every ``reg_clk`` cycle                                         address
105         register port, an access never marked       survived  caught    the acknowledge of the
            abandoned                                                       next access
==========  ==========================================  ========  ========  ==========================

For the two that survive we recorded every accepted receive beat, plaintext
beat and descriptor and every ``reg_ack`` of the 12 runs, on sign-off's mutant
build with the mutant and with none selected, and compared them event by
event. Probes bound into the RTL counted where each mutant acts.

Mutant 11 holds back the header words of a decrypted MPDU until a lane has
taken its job or its verdict is in. The drain reaches such a header first only
when it has caught up with the receive side, and the lane takes the job a few
cycles later, at the end of the header region. A probe counted such MPDUs in
every run: 449 in ``resets`` (1,341 cycles, about three each), 52 in ``r5``
with ``vectors_r8``, 42 in ``r4``, 13 in ``r7``, 11 in ``m3_windows`` and 1 to
3 in each other run. No receive beat or descriptor moves, and no ``reg_ack``.
Plaintext beats come out up to 6 cycles later, never earlier: 156 beats in
``r5`` with ``vectors_r8``, 129 in ``r4``, 39 in ``r7``, 33 in ``m3_windows``
and 3 to 9 in each other run. In ``resets`` 1,293 beats move by up to 4
cycles, and the resets of the sweeps then let 18 fewer beats out ahead of
them (what comes out before a reset is a prefix of the case either way).
Every figure that the runs print, the stall, rate and tail figures among
them, is the same as without the mutant.

Mutant 20 holds ``ln_rvalid[0]`` high while the staging is in reset and in the
first cycle after it. In reset, lane 0's own reset overrides what the read
valid would set. In the cycle after it, the lane is idle and its clock is
stopped, so only the gated halves of its block buffer or tag register take
the read data, and the next job loads those again (the block buffer at
issue, the tag register when the MIC lands) before anything reads them. The
staging leaves reset 419 times in ``resets`` and once or twice in the other
runs. No port event moves in any of the 12 runs, and every printed figure is
the same.

rxsec
-----

``signoff run signoff/rxsec.toml --only design,bench,coverage,mutants -j 4``
on the work tree passed in 9 min 42 s::

  PASS  mutants      2 of 2 items passed, 580 s
          note: all: 93.3% by the design's own bench alone, which is what binds at a release
          note: survivor 19 (all): rtl/rxsec_sram_256x128.sv:10: u_reorder.u_sram_0.we stuck at 1 at pin we_in of u_reorder.u_sram_1.u_macro
          note: control: 95.0% by the design's own bench alone, which is what binds at a release
          note: survivor 101 (control): rtl/rxsec_header_parser.sv:923: bit 2 of 'info[new_tag] <= entry' stuck at 0 ...

rxsec's draw holds the survivors of the default draw of run mutants-seed3-03,
and none of its mutants lies in the places of the derivative's six survivors.
Mutant 18 is caught by the clock gating bench, and 19 and 101 survive as the
verification notes (Mutant check) describe. Control mutant 92, lane 1's
``ghash_inputs_left`` reset to 64, was proved equivalent and replaced, and its
replacement is caught, so rxsec stands at 28 of 30 (29 with the clock gating
bench) and 19 of 20. Coverage stayed at 98.9% and 98.8%. The same check on a
copy of commit 11dc339 outside the work tree (8 min 16 s) gave the same draw
and the same verdict for every mutant, so the new scenarios change nothing in
rxsec's draw, and it still passes its bars.

Benches
-------

``tests/run_bench.sh`` passed 24 of 24 runs on rxsec and 24 of 24 on the
derivative (``DESIGN_JSON=designs/rxsec_s32.json``), in Verilator and in the
four-state simulator. The twelve runs took 10.1 s and 18.1 s on rxsec and
12.8 s and 19.0 s on the derivative. ``r4`` now takes 1.4 s to 1.9 s in
Verilator, against 1.0 s before, and sign-off's runs of the derivative took
16.2 s together (14.3 s before). The figures of rxsec's runs are the verification notes'
(Timing figures): ``r4`` has 1,641 CCMP-128 jobs at 23 cycles and 5 contended
ones of at most 27 cycles, and ``m3_windows`` 55 jobs at 23 cycles, and every
other figure is unchanged.

Not checked
-----------

The gate-level runs of the new scenarios were not made. The scenario of ``r4``
relies on installs meeting checks at points that the bench does not choose,
and catches mutant 13 at every seed tried but not by construction. Mutant 11's
delay was measured only in the 12 runs, and the specification gives no bound
on when a decrypted MPDU's header must leave. The probes, the hand-mutated
copies of the RTL and the event logs stay in the build folder and are not part
of the project.
