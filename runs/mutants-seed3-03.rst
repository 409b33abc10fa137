mutants-seed3-03: the third mutant draw on the RTL with the staging bank parameter
==================================================================================

The staging bank count became a parameter in commit 5670e87, after release 1.2. We ran
``signoff run signoff/rxsec.toml --only design,bench,coverage,mutants --seed 3 -j 4`` on
that commit twice, each with its own ``--out``: first with the bench as committed, then
with two new scenarios (below). The RTL is that of 5670e87 in both runs. Every survivor
of signoff-08's third draw, and every mutant that its scenarios caught, is drawn again in
the same place with the same change, but some control mutants are numbered one or two
lower (``held_count`` 98 is now 97, 100 is 99, ``region_left_step_zero`` 106 is 105,
``sess_start_sn`` 108 is 106 and ``frame_data`` 111 is 109), so the table gives this
draw's numbers.

Before, on the bench of 5670e87::

  PASS  mutants      2 of 2 items passed, 653 s
          note: all: 93.3% by the design's own bench alone, which is what binds at a release
          note: control: 75.0% by the design's own bench alone, which is what binds at a release

After, with the new scenarios::

  PASS  bench        16 of 16 items passed, 187 s
  PASS  coverage     3 of 3 items passed, 192 s
  PASS  mutants      2 of 2 items passed, 732 s
          note: all: 93.3% by the design's own bench alone, which is what binds at a release
          note: control: 80.0% by the design's own bench alone, which is what binds at a release

Coverage by the design's bench stayed at 98.9% of lines and 98.8% of branches. The whole
runs took 10 min 56 s and 12 min 15 s, beside other simulations.

The default draw (no ``--seed``, own ``--out``) with the new scenarios also passed::

  PASS  mutants      2 of 2 items passed, 579 s
          note: all: 93.3% by the design's own bench alone, which is what binds at a release
          note: survivor 19 (all): rtl/rxsec_sram_256x128.sv:10: u_reorder.u_sram_0.we stuck at 1 at pin we_in of u_reorder.u_sram_1.u_macro
          note: control: 90.0% by the design's own bench alone, which is what binds at a release
          note: survivor 92 (control): rtl/rxsec_lane.sv:952: bit 6 of a constant inverted in 'if (rst_q) begin', in the logic of g_lane[1].u_lane.ghash_inputs_left (Yosys's $mux, pin B, bit 6 of 11)
          note: survivor 101 (control): rtl/rxsec_header_parser.sv:908: bit 2 of 'info[new_tag] <= entry' stuck at 0 as the condition of 'info[new_tag] <= entry', in the logic of u_drain.info (Yosys's $bwmux, pin S, bit 329 of 2624)

That is 28 of 30 (29 with the clock gating bench, which catches 18) and 18 of 20, in 9
min 42 s. Mutant 92 did not survive the default draw of release 1.2 (signoff-07). It
survives the bench of 5670e87 as well (sign-off's mutant build run with that commit's
bench and cases), so it comes with the draw on the new RTL, and it moves no port event
in the 12 runs: every job loads ``ghash_inputs_left`` while it starts, before anything
reads it.

The end of ``r7`` now plays a protected Action frame whose CCMP header names the key map
entry of context 12 while context 12 is installed, and reads ``STATUS`` once the frame's
plaintext is out. The install cannot end before the bench releases the descriptor of the
context's one MPDU (``+install_hold=500``), so the read must give 1. Mutant 109 holds the
frame at the parser until the install ends, and the read gives 0::

  17134.870 ns, cycle 23155: stimulus 1605: register 001 read 00000000, expected 00000001
  BENCH FAIL

The end of ``resets`` now resets the core in each of 150 cycles (152 resets) in which the
four sessions hold and release MPDUs (``resets_sweep_held``). It does not catch mutant
97: sign-off's mutation only lets session 3 count a hold in the first cycle of a reset,
and the clear of the following reset cycles removes it. The copy applied by hand after
signoff-08 removed the clear itself, which ``resets`` catches. With a reset of the
specified 20 ns no test can see mutant 97, and a trial of the sweep with 0.5 ns pulses
failed on the RTL as well as on the mutant. The sweep does catch a copy of the RTL in
which only session 3's held count keeps its value through a reset, which the earlier
``resets_held`` (session 0 only) lets pass::

  237758.030 ns, cycle 321295: watchdog at stimulus 27: 9 of 20 plaintext beats and 0 of 4 descriptors
  BENCH FAIL

========  ===========================================  ========  ========  ==========================
Mutant    Change                                       Before    After     What it moves
========  ===========================================  ========  ========  ==========================
13        key schedule, ``write_index[0]`` stuck at 1  survived  survived  nothing (column 3)
          in the compare of column 3
16        lane 1's ``block_high`` gate on the          survived  survived  nothing
          inverted clock
96        drain, ``fence_none_q`` stuck at 0           survived  survived  nothing
97        reorder, ``rst_q`` stuck at 0 in the enable  survived  survived  nothing with resets of
          of session 3's held-count step                                   20 ns or more
105       parser, ``region_left_step_zero`` stuck at   survived  survived  cycles only, in
          0                                                                ``vectors_r8``, ``r5`` and
                                                                           ``mld``
106       ``sess_start_sn`` loaded on every cycle but  survived  survived  nothing
          a session write
109       parser, ``frame_data`` stuck at 1 in the     survived  caught    a protected management
          decrypt candidate                                                frame's wait at an install
========  ===========================================  ========  ========  ==========================

The verification notes (Mutant check) give the argument and figures for each survivor.
They come from probes bound into a copy of the RTL and from the port events (every
accepted receive beat, plaintext beat and descriptor, and every ``reg_ack``) of sign-off's
mutant builds, compared cycle by cycle with the same build without a mutant. Mutants 13,
16, 96, 97 and 106 moved no event in any of the 12 runs. Mutant 105 acted 14 times and
moved events in ``vectors_r8``, ``r5`` and ``mld`` by up to 26 cycles, with the same
content and order.

``tests/run_bench.sh`` passed 24 of 24 runs in both simulators. A PDR proof that mutant
13 on column 3 is equivalent did not finish in 15 minutes, and the gate-level runs of the
new scenarios were not repeated. In a trial case for mutant 96 (not kept), played with
30% gaps, the lane tail monitor stopped the run at the first job, a CCMP-128 MPDU with a
16-byte payload, which took 25 cycles without contention against the monitor's limit of
23. Whether the specification's 25 cycles, counted from the block leaving staging, hold
for that job was not checked.
