mutants-r13-01: rxsec 1.3's bench, stall causes, coverage and mutants
=====================================================================

Release 1.3 of ``rxsec`` starts an MPDU as ``rxsec_s32`` does, once the
smaller of its worst case and a 256-word window is free (``EARLY_START`` in
the configuration package). Its receive stall bound becomes 20,000 cycles, as
in the derivative. This run brings the sign-off bench to that release and
measures coverage and mutants on its RTL.

The bench changed as follows (commit 18c1578):

* ``maxmpdu`` joins ``rxsec``'s runs with ``+min_landing_mpdus=2``, and
  ``vectors_r8`` is played after ``r5`` to stay at twelve runs, as in the
  derivative's bench. ``signoff/rxsec.toml`` asks for
  ``bench_ccmp_max_mpdu_bytes_per_kcycle`` of 1,067 at least.
* The bench's default stall bound (``RXSEC_STALL_LIMIT``) is 20,000 cycles,
  and the beat watchdog 26,000.
* The stall cause check runs in every run. It takes the 256-word start window
  for both designs, follows the lost-data flag and the zero fill of a cut
  MPDU, and sees a lane wait of an MPDU that lies ahead of the stalled beat in
  the receive path. Its allowance is 9 cycles instead of 32 (verification
  notes, Stall causes).
* ``tests/stall_causes/bad_inputs.sh`` shows the check failing on three
  faults in a copy of the parser, and ``tests/own_checks_fail.sh`` runs it.

What was run
------------

Everything ran on the RTL of commit e2b66ed with the bench of 18c1578, in
Verilator 5.046 and the four-state simulator, at a clock period of 740.7 ps.

* ``tests/run_bench.sh`` on both designs (``DESIGN_JSON=designs/rxsec_s32.json``
  for the derivative): 24 of 24 runs passed on each. The twelve runs took
  14.7 s together in Verilator and 19.7 s in the four-state simulator on
  ``rxsec``, and 18.2 s in Verilator on the derivative, with other
  simulations on the machine.
* ``signoff run signoff/rxsec.toml --only lock,design,bench -j 4`` and the same
  for ``signoff/rxsec_s32.toml``, each with its own ``--out``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 11 s
    PASS  bench        16 of 16 items passed, 65 s
    figures: ... bench_ccmp_max_mpdu_bytes_per_kcycle=1387 bench_rx_stall_landing_mpdus=2

    PASS  bench        16 of 16 items passed, 56 s                      (rxsec_s32)
    figures: ... bench_ccmp_max_mpdu_bytes_per_kcycle=1591 bench_rx_stall_landing_mpdus=3

* ``signoff run signoff/rxsec.toml --only coverage,mutants -j 4`` and the same
  for the derivative, each with its own ``--out``.
* The stall cause check over 198 runs a design with other seeds, gaps and
  back-pressure, and over 24 runs of the throughput cases a design (verification
  notes, Stall causes).
* For each survivor, every accepted receive beat, receive stall cycle,
  plaintext beat and descriptor and every ``reg_ack`` of the twelve runs, on
  sign-off's mutant build with the mutant and with none selected, compared
  event by event. The logging copy of the testbench stays in the build
  folder.

Results
-------

``maxmpdu`` on ``rxsec`` 1.3 gives 1,387 payload bytes per 1,000 cycles
against the goal of 1,067 (795 on release 1.2, run maxmpdu-01). Its longest
stall is 12,293 cycles, all clean, against the bound of 20,000. The stall
with two MPDUs in flight while the second landed, which the run asks for, came
as expected. The derivative gives 1,591 and 11,459 cycles, as before.

=========================  ===================  ===================
Check                      ``rxsec`` 1.3        ``rxsec_s32``
=========================  ===================  ===================
Lines covered              98.9%                98.9%
Branches covered           98.8%                98.8%
Mutants caught, all        28 of 30 (29 with    28 of 30
                           the gating bench)
Mutants caught, control    18 of 20             20 of 20
Mutant check time          560 s                510 s
=========================  ===================  ===================

::

  PASS  mutants      2 of 2 items passed, 560 s
          note: all: 93.3% by the design's own bench alone, which is what binds at a release
          note: survivor 19 (all): rtl/rxsec_sram_256x128.sv:10: u_reorder.u_sram_0.we stuck at 1 at pin we_in of u_reorder.u_sram_1.u_macro
          note: control: 90.0% by the design's own bench alone, which is what binds at a release
          note: survivor 92 (control): rtl/rxsec_lane.sv:952: bit 6 of a constant inverted in 'if (rst_q) begin', in the logic of g_lane[1].u_lane.ghash_inputs_left (Yosys's $mux, pin B, bit 6 of 11)
          note: survivor 101 (control): rtl/rxsec_header_parser.sv:928: bit 2 of 'info[new_tag] <= entry' stuck at 0 as the condition of 'info[new_tag] <= entry', in the logic of u_drain.info (Yosys's $bwmux, pin S, bit 329 of 2624)

``rxsec``'s draw is that of release 1.2's default draw, in the same places and
with the same numbers (run mutants-seed3-03). No drawn mutant lies in the
early start's logic (``room``, ``fits`` and the start window), and that logic
is covered. Mutant 18, a lane clock gate's test enable stuck at 1, is caught by
the clock gating bench as before. The derivative's draw is that of run
mutants-s32-01, with the same two survivors.

Survivors
---------

No survivor is new. Each was measured again on the twelve runs of release 1.3.

==========  ===========================================  ==========================================
Mutant      Change                                       What it moves in the twelve runs
==========  ===========================================  ==========================================
19          second reorder SRAM's write enable stuck at  nothing that the model of the macro can
            1 (``rxsec``)                                show (verification notes, Mutant check)
92          lane 1's ``ghash_inputs_left`` reset to 64   no port event
            (``rxsec``)
101         bit 329 of the MPDU table never written      nothing from the check's start values
            (``rxsec``)
11          drain, ``READ_WAIT`` compared where          plaintext beats only, up to 6 cycles later
            ``READ_HEADER`` stands in the fence          
            selection (``rxsec_s32``)                    
20          staging, lane 0's read valid set by reset    no port event
            in the second return stage (``rxsec_s32``)
==========  ===========================================  ==========================================

Mutant 92's proof of equivalence did not finish in the check's time this run,
where the run of mutants-s32-01 proved it and replaced it. The register is read
only by the GHASH start, which needs ``busy`` and not ``starting``, by the
last-input select, which feeds the multiplier only while ``busy``, and by
``ghash_done``, which the verdict reads only in ``MODE_DRAIN``. After a reset
the lane is idle, and every job passes through ``starting`` (``MODE_ROUND_KEY``)
in its first busy cycle, which loads the count before any of these reads it.
No event of the twelve runs moved.

Mutant 11 holds the header words of a decrypted MPDU until a lane has taken its
job or its verdict is in. The drain delivers in arrival order, so it reaches
that header only after the MPDU ahead has completed, and the parser holds at
most one job waiting for a lane. By then at least one lane is free, or the
waiting job is that of this MPDU and goes to the lane that the MPDU ahead
freed. The hold therefore lasts only while the header region is still being
written and the lane takes the job, a few cycles after the end of that region.
The twelve runs move only plaintext beats, and only later:

==================================  ===========  ===========
Run                                 Beats moved  Most cycles
==================================  ===========  ===========
``workload``                        3            3
``r5`` and ``vectors_r8``           156          3
``mixed``                           6            4
``r4``                              129          4
``r6``                              3            3
``r7``                              39           3
``order``                           9            4
``resets``                          1,293        4
``m3_windows``                      33           6
``interleave``                      3            3
``mld``                             6            4
``maxmpdu``                         3            3
==================================  ===========  ===========

In ``resets`` the sweeps' resets let 18 fewer beats out ahead of them, and
what comes out before a reset is a prefix of the case either way. No receive
beat, stall cycle, descriptor or ``reg_ack`` moved. The interface specification
bounds the rate of an MPDU that is not decrypted, and says of a decrypted
MPDU only that its beats leave as its lane writes the plaintext back, so no
bench check can be written against a delay of its header words. No scenario
was added.

Mutant 20 holds ``ln_rvalid[0]`` high while the staging is in reset and in the
first cycle after it. Lane 0 reads it in ``land_high``, ``land_low`` and
``land_mic``. On the lane clock these set ``block_filling`` and ``block_full``,
which the lane's own reset clears in the same edges, and count down
``mic_left``, which has no reset but is loaded in the first busy cycle of every
job, before the sequencer reads it. In the cycle after the reset the idle
lane's clock gate is closed. The block buffer halves and the tag register
halves have clock gates of their own and take the read data in all these
cycles. The next job loads the block buffer at issue, and every job loads the
tag register when its MIC lands, before the verdict reads it (for GCMP-256 the
tag key stream is folded into it after that landing). No event of the twelve
runs moved.

Failed or unchecked
-------------------

* The lane tail monitor, which sign-off's bench does not compile, failed 7 of
  27 sweep runs of ``mixed`` on ``rxsec`` and 3 on the derivative, all with
  30% gaps or 50% back-pressure, at a CCMP-128 job of 24 or 25 cycles that it
  judged uncontended, against its limit of 23. The twelve runs pass it. With
  the monitor of run tail-02, merged after this run, the same 27 runs pass
  on both designs (rerun on commit f030933), and the job counts as one with a
  key copy write.
* The stall allowance counts at most four words written without a beat at an
  MPDU's end. That count and the 12 words of the receive path come from reading
  the parser and the scanner, not from the specification. Header decoding has
  no figure in the specification, and the check covers it only by the
  allowance.
* The goal on ``bench_ccmp_max_mpdu_bytes_per_kcycle`` was checked with
  ``signoff validate`` only. The goals check needs a whole sign-off run.
* Gate-level runs of the changed bench were not made.
* The derivative's sign-off record has no figures yet for
  ``bench_rx_stall_judged_cycles``, ``bench_rx_stall_fill_cycles`` and
  ``bench_rx_cut_mpdus``, which its workload run now prints. Its other bench
  figures are unchanged.
