tail-01: the CCMP-128 tail at the specification's points
=========================================================

The RTL is that of commit e2b66ed, and nothing in ``rtl/`` changed. The runs
used Verilator 5.046 through ``tests/lane_tail/sweep.sh`` and
``tests/lane_tail/run.sh``, which build the top-level testbench with the tail
monitor and a cycle trace (``tests/lane_tail/rxsec_tail_trace.sv``) bound into
``rxsec``, and the four-state simulator through ``tools/four_state_sim.sh``.
The cases ``tail_sweep`` and ``tail_gaps`` come from ``tests/gen_cases.py``.

Points of the count
-------------------

The traced job is the first of lane 0 in ``tail_sweep`` without gaps, a
16-byte CCMP-128 payload (``tests/lane_tail/sweep.sh +test=tail_sweep
+tail_trace=1``). Cycles are counted from the job's issue and from the start
of the tail.

.. list-table::
   :header-rows: 1
   :widths: 8 8 42 42

   * - Cycle
     - Tail
     - Staging, lane 0's port
     - Lane
   * - 57
     -
     -
     - Slot 1 issues a step just before slot 0 issues round 8, which times
       the read of the block
   * - 59
     - -4
     - Read of word 0 sent
     -
   * - 60
     - -3
     - Word 0 bank access, read of word 1 sent
     -
   * - 61
     - -2
     - Word 0 in the macro output and ``gnt``, word 1 bank access
     -
   * - 62
     - -1
     - Word 0 in the bank's output register (``st_rvalid``), word 1 in the
       macro output and ``gnt``
     - Slot 0 ends the keystream operation and loads A0
   * - 63
     - 0
     - Word 1 in the bank's output register (``st_rvalid``), MIC read sent
     - Slot 1 issues the last round of the AAD MAC with the load of P1, on
       the arriving word. The input register takes word 1 at the end
   * - 64
     - 1
     - MIC bank access
     - The step executes. P1 (ciphertext XOR keystream), the MAC and round
       key 0 are loaded at the end
   * - 65
     - 2
     - MIC in the macro output and ``gnt``
     - Round 1 of the last MAC issued. The plaintext is in the text register
   * - 66
     - 3
     - MIC in the bank's output register, write of word 0 sent
     - The tag register takes the MIC
   * - 67 to 69
     - 4 to 6
     - Write of word 1 sent, both words written and granted
     -
   * - 70
     - 7
     -
     - Text register empty
   * - 82
     - 19
     -
     - Slot 0 issues A0's last round (needs the MIC)
   * - 83
     - 20
     -
     - Slot 1 issues the MAC's last round (needs the text register empty).
       The tag register takes E(A0) XOR MIC at the end
   * - 84
     - 21
     -
     - The last round executes. ``text_high`` takes the MAC at the end
   * - 85
     - 22
     -
     - ``mac_parked``: the MAC is compared with the tag register and the
       verdict registered at the end
   * - 86
     - 23
     -
     - ``done`` and ``done_mic_ok``

The staging buffer drives the lane's ``st_rvalid`` and ``st_rdata`` from
``lane_read[1]`` and the bank's output register with nothing between, so the
cycle in which the monitor sees the word arrive (63) is the cycle in which the
bank's output register holds it, the specification's start. The monitor's end
is ``done`` (86), in which the verdict register holds ``done_mic_ok``. Both
counts give 23 cycles, and the specification's table maps onto the trace as 63
to 64 (input register), 64 to 65 (load), 65 to 85 (ten rounds, the MAC
registered) and 85 to 86 (verdict). The one-cycle difference of design review
M4.21 came from the monitor's description ("lands in the lane"), not from its
count.

The MIC arrives 16 cycles and the text register empties 13 cycles before the
last rounds need them, which is the slack that bank waits after the start
would have to use up.

The 30% gaps trial
------------------

The trial case of run mutants-seed3-03 was not kept. ``tail_gaps`` sends the
48 MPDUs of ``tail_sweep`` straight after the two key installs, as the trial
did, so the installs still write the key copies while the first jobs run.
With ``+gaps=30 +seed=3`` its first job, a 16-byte CCMP-128 payload, took 25
cycles, and the monitor as it was before this run stopped the run::

  rxsec_tb.dut.g_lane[0].u_lane.u_tail_monitor.judge: CCMP-128 tail of 25 cycles without contention, limit 23
  BENCH FAIL

On that monitor the same case failed with 15 of 40 seeds at 30% gaps (25
cycles in five, 24 in ten). The other 25 passed because a key copy write also
fell after the start and made the job contended. The trace of seed 3 (issue
at cycle 1,707):

=====  =====  ==========================================  ==================================
Cycle  Tail   Staging, lane 0's port                      Lane
=====  =====  ==========================================  ==================================
64     -6     Key copy write (``key_we``)                 Slot 1's step times the read
65     -5                                                 Stall, the key copy port is busy
66     -4     Read of word 0 sent
69     -1     Word 0 in the output register, key write
70     0      Word 1 in the output register               Stall
71     1                                                  Slot 0 ends the keystream
72     2                                                  Slot 1 issues the load of P1
95     25                                                 ``done``
=====  =====  ==========================================  ==================================

The gaps play no part. Once the lane has timed the block's read, it has no slack
to make up a stall, so each of the two writes moved the load of P1 one cycle
past the block's arrival. The monitor counted key copy writes only from the
start on and missed both. Key copy writes are contention in the specification
and the interface ("no key install writes the key copies meanwhile. Each such
write can add a cycle"), so the requirement is not missed. The specification
(CCMP-128 tail) and the interface (Timing) now state the window exactly, from
two cycles before the lane sends the read of the last block's first word until
the verdict, and the monitor classes jobs by it.

================================  ========================  ===========================
Monitor on this job               Before                    After
================================  ========================  ===========================
Key copy writes counted           from the start: none      from two cycles before the
                                                            read: 2 (tail -6 and -1)
Class                             without contention        key copy writes
Limit                             23                        23 + 2
Result                            ``BENCH FAIL``            passes
================================  ========================  ===========================

The lane tail bench now places one key copy write in each cycle from five
before the read of a one-block job to 26 after it. Writes at -5 to -3 left the
tail at 23 cycles, writes at -2 to 24 made it 24, and writes at 25 and 26
(the last two cycles before ``done``) left it at 23::

  FIGURE ccmp_tail_cycles 23
  FIGURE ccmp_tail_key_write_cycles -2..24
  BENCH PASS

Sweep over receive gaps
-----------------------

``tests/lane_tail/sweep.sh`` played ``tail_sweep`` and ``tail_gaps`` with
receive gaps of 0 to 50% and seeds 1 to 3, 48 jobs a run and 1,728 in all.
Each cell gives the tail in cycles from the specification's points and the
number of jobs. The jobs with key copy writes are the first of ``tail_gaps``
with seeds 1, 2 and 3. No CCMP-128 job had a late MIC.

======  ========  ========  ========  ========  ==========  ========  ===========  ========
Gaps    CCMP-128  CCMP-128  CCMP-128  CCMP-128  CCMP-128    Key       GCMP-256     GCMP-256
        1 block   2 blocks  3 blocks  4 blocks  with key    writes    1 block      2 to 4
                                                writes                             blocks
======  ========  ========  ========  ========  ==========  ========  ===========  ========
0%      23 (33)   23 (36)   23 (36)   23 (36)   25, 25, 25  2, 2, 2   30..31 (36)  22 (108)
10%     23 (33)   23 (36)   23 (36)   23 (36)   25, 25, 25  2, 2, 2   30..31 (36)  22 (108)
20%     23 (33)   23 (36)   23 (36)   23 (36)   25, 25, 25  2, 2, 2   30..31 (36)  22 (108)
30%     23 (33)   23 (36)   23 (36)   23 (36)   25, 25, 25  2, 2, 2   30..31 (36)  22 (108)
40%     23 (33)   23 (36)   23 (36)   23 (36)   25, 25, 24  2, 2, 1   30..31 (36)  22 (108)
50%     23 (33)   23 (36)   23 (36)   23 (36)   25, 24, 24  2, 1, 1   30..31 (36)  22 (108)
======  ========  ========  ========  ========  ==========  ========  ===========  ========

::

  replay: PASS
  replay, first job of lane 0: ccmp bytes 16 tail 25 key_writes 2 mic staged class key_writes
  FIGURE sweep_ccmp_clean_tail 23 (846 jobs)
  negative: the monitor fails with a limit of 22 cycles, as it should
  tail sweep: PASS

Every CCMP-128 job without contention took 23 cycles at every gap setting, and
every job with key copy writes took exactly 23 cycles and one per write. The
gaps move when blocks arrive, and the lane waits for them before the start,
so they never reach the tail. The same 36 runs in the four-state simulator
gave the same table but for the seeds whose first job met one key copy write
instead of two (at 40% seed 1 instead of seed 3, at 50% all three), each
again at 23 cycles and one per write.

The derivative's sweep (``DESIGN_JSON=designs/rxsec_s32.json
tests/lane_tail/sweep.sh``, Verilator only) gave the same CCMP-128 figures and
the same key copy write jobs, and its one-block GCMP-256 jobs all took 31
cycles.

A one-block GCMP-256 job takes 30 or 31 cycles against 22 for longer ones.
GCMP-256 reads each block as soon as it is in staging and its buffer is free,
so a single block arrives while the first counter operation is still running,
and the count includes the rest of it. The specification gives GCMP-256 no
tail figure.

Bench runs
----------

``tests/run_bench.sh`` passed its 12 runs in both simulators with the new
monitor, and gave the stall and plaintext figures of commit 11dc339 unchanged.
In both, 2,208 CCMP-128 jobs without contention took 23 cycles, and seven
jobs with two to four key copy writes took 25 to 27 (``mixed`` 1, ``r4`` 5,
``r5`` 1), never more than one cycle per write. No CCMP-128 job had a late
MIC. ``mld``'s one job that the old monitor called contended (its MIC landed
more than 4 cycles after the start) is without contention by the stated
condition, at 23 cycles. The verification notes (Timing figures) give the
table.

Not covered
-----------

* The derivative's sweep ran in Verilator only. Its 12 bench runs
  (``DESIGN_JSON=designs/rxsec_s32.json tests/run_bench.sh``) passed in both
  simulators with the new monitor, every CCMP-128 job without contention at
  23 cycles.
* The slack of 13 and 16 cycles behind the start is read from one trace. No
  run holds a bank wait after the start anywhere near it, and the monitor holds
  such jobs to 23 cycles.
* Jobs whose MIC was not in staging at the start have no bound. None was
  CCMP-128 in these runs. In ``r5`` 24 GCMP-256 jobs had one.
* The window counts key copy writes in the last two cycles before the verdict,
  which add nothing, so such a job is counted contended without need.
* No gate-level run was made.
