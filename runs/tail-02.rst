tail-02: key copy write bursts against the CCMP-128 tail, and the monitor's job counts
======================================================================================

The RTL is that of commit c8d03d3, and nothing in ``rtl/`` changed. The runs
used Verilator 5.046 through ``tests/lane_tail/run.sh`` (the lane bench, its
negative runs and ``tests/lane_tail/sweep.sh``) and ``tests/run_bench.sh``,
whose 12 runs were also played in the four-state simulator. The derivative's
12 bench runs (``DESIGN_JSON=designs/rxsec_s32.json tests/run_bench.sh
verilator``) ran in Verilator only. ``tests/lane_tail/run.sh`` took 3 minutes
14 seconds, most of it the top-level build.

Bursts before and across the start
----------------------------------

The lane bench now places bursts of one to four key copy writes in
consecutive cycles (``B`` records of ``tests/cases/lane_tail.lane``), the
last write from 12 cycles before the start of the job without writes to 24
cycles after it, 148 jobs of one 16-byte block. The table gives the jobs whose
last write was placed k cycles before that start, and those whose burst
straddles it. Each cell gives the tail in cycles and, in parentheses, the
writes inside the specification's window, which runs from two cycles before
the read request of the last block's first word to three cycles before
``done``, both taken on the job as it ran. The request came 4 cycles before
the start in every job.

==============================  ========  ========  ========  ========
Last write placed at            1 write   2 writes  3 writes  4 writes
==============================  ========  ========  ========  ========
start - 1                       24 (1)    25 (2)    26 (3)    27 (4)
start - 2                       24 (1)    25 (2)    26 (3)    27 (4)
start - 3                       24 (1)    25 (2)    26 (3)    27 (4)
start - 4                       24 (1)    25 (2)    26 (3)    23 (0)
start - 5                       24 (1)    25 (2)    23 (0)    23 (0)
start - 6                       24 (1)    23 (0)    23 (0)    23 (0)
start                           24 (1)    25 (2)    26 (3)    27 (4)
start + 1                       24 (1)    25 (2)    26 (3)    27 (4)
start + 2                       24 (1)    25 (2)    26 (3)    27 (4)
==============================  ========  ========  ========  ========

The last three rows hold the bursts that straddle the start: those of two to
four writes that end at the start, of three and four writes that end one
cycle after it, and of four that end two cycles after it. Every job took 23
cycles and exactly one per write in the window, and writes outside it added
nothing. The review's case, writes from six to three cycles before the
start, is the four-write job at start - 3, which took 27 cycles with all four
writes inside the window.

The 23-cycle cells at the bottom left are bursts whose first write came seven
or more cycles before the start. Each write then stalled the lane before it
had timed the block's read, so the read went out one cycle later per write and
the whole job moved, and in the job as it ran the burst ended 8 to 10 cycles
before the start::

  tag 1: burst of 2 key copy writes ending at -6 from the reference start, -9..-8 from the start, request at -4, 0 in the window, tail 23 cycles, MIC good
  tag 14: burst of 4 key copy writes ending at -3 from the reference start, -6..-3 from the start, request at -4, 4 in the window, tail 27 cycles, MIC good
  tag 13: burst of 4 key copy writes ending at -4 from the reference start, -11..-8 from the start, request at -4, 0 in the window, tail 23 cycles, MIC good

Over all 148 bursts, and the 32 single writes placed as in run tail-01 from
five cycles before the request to 26 after it, the tail was 23 cycles and one
per write in the window, with no exception. Bursts at the window's far end
behave alike: a write three cycles before the ``done`` that the job would have
had stalls the last round and moves ``done``, so the next write is inside the
window again, and four writes from 20 to 23 cycles after the start gave 27
cycles. Writes only in the last two cycles before ``done`` gave 23::

  FIGURE ccmp_tail_cycles 23
  FIGURE ccmp_tail_key_write_cycles -2..24
  FIGURE ccmp_tail_key_write_bursts 148 jobs, tail 23..27, at most 4 writes in the window
  BENCH PASS

The review asked for a bench case that requires the verdict within 25 cycles
of the start and fails on this RTL. The jobs with three or four writes in the
window take 26 and 27 cycles, which the specification allows because key copy
writes in the window are contention. The lane bench instead fails any job that
takes more than 23 cycles and its writes in the window, and also one that
takes fewer, which would mean a write counted in the window that stalled
nothing.

The key schedule never writes in consecutive cycles. Its writes reach every
lane's key copy from its own output register with no register between, round
key 0 in the cycle after it starts, round key 1 five cycles later and each
further round key nine cycles after the one before, and row 16c+15 five
cycles after the last round key. This was read from
``rtl/rxsec_key_schedule.sv`` and ``rtl/rxsec_lane.sv`` and confirmed by a
throwaway simulation of the key schedule alone, which is not kept: rows
0 to 10 and 15 of a CCMP-128 install came 0, 5, 14, ..., 86 and 91 cycles
after row 0, and the 16 rows of a GCMP-256 install ended 127 cycles after it.
With writes at least five cycles apart, a window of 27 cycles that grows by
one for each write inside it holds at most four writes of one install, so a
job takes at most 27 cycles, as ``r4``'s longest job did.

The window's ends
-----------------

Run tail-01 found that single writes in the last two cycles before ``done``
add nothing, and the monitor counted them. The specification (CCMP-128 tail)
and the interface (Timing) now end the window three cycles before ``done``,
and the monitor leaves out writes in the last two cycles. The lane bench takes
both ends from plusargs, and ``run.sh`` now checks that each end is exact.
With either end one cycle later or two cycles earlier the bench fails::

  lane tail negative-lead-1: fails, as it should: cycle 4843: tag 9: tail of 24 cycles with 0 key copy writes in the window, above 23
  lane tail negative-lead-4: fails, as it should: cycle 4750: tag 8: tail of 23 cycles with 1 key copy writes in the window, one of them added nothing
  lane tail negative-end-2: fails, as it should: cycle 7353: tag 4: tail of 23 cycles with 1 key copy writes in the window, one of them added nothing
  lane tail negative-end-5: fails, as it should: cycle 7261: tag 3: tail of 24 cycles with 0 key copy writes in the window, above 23

A start three cycles before the request or an end four cycles before ``done``
passes with the same counts, because in a job as it runs no write ever lands
three cycles before the request or three cycles before ``done``. A write
there would stall the lane in the cycle in which it times the read, or stall
the last round, so the job moves by a cycle and the write ends up four cycles
before the request or before ``done``.

==========================  =====================  =====================
Window                      Before                 After
==========================  =====================  =====================
Start                       2 cycles before the    same
                            request
End                         ``done``, writes in    3 cycles before
                            the last two cycles    ``done``
                            counted
Checked in the lane bench   single writes: an      single writes and
                            early write adds       bursts: exactly 23
                            nothing, others at     and one per write in
                            most one               the window
==========================  =====================  =====================

In the bench runs and the sweep no job changed class with the new end: the
same seven bench jobs and 18 sweep jobs have key copy writes, and each took
exactly 23 cycles and one per write (``r4``: 26 with three writes three times
and 27 with four twice, ``mixed`` and ``r5``: 25 with two).

Job counts
----------

The monitors of all lanes now count the run's CCMP-128 jobs in one package and
print them at the end in one line, and the run fails when it issued CCMP-128
jobs and timed none, or timed fewer than ``+tail_expect``. The sweep expects
all 24 CCMP-128 jobs in each of its 37 runs. Two negative runs were added to
the sweep: ``tail_sweep`` with ``+tail_expect=25``, and ``tail_late_mic``, a
new case of ``tests/gen_cases.py`` with eight CCMP-128 MPDUs of one to four
blocks whose stream pauses for 200 cycles before the first word of their MIC
is written. Its jobs all had a late MIC, with tails of 92 to 146 cycles, and
the run failed as it should::

  negative: the monitor fails with a limit of 22 cycles, as it should
  negative-expect: the monitor fails, as it should: lane tail monitor: 24 CCMP-128 jobs timed, 25 expected
  negative-late-mic: the monitor fails, as it should: lane tail monitor: none of 8 CCMP-128 jobs timed
  negative-late-mic: FIGURE lane_tail run ccmp issued 8 timed 0 clean 0 key_writes 0 late_mic 8 reset 0 no_start 0 open 0 gcmp 0
  tail sweep: PASS

The sweep's table was the same as in run tail-01, with 846 CCMP-128 jobs
without contention at 23 cycles::

  FIGURE sweep_ccmp_clean_tail 23 (846 jobs)
  FIGURE sweep_ccmp_jobs issued 864 timed 864 clean 846 key_writes 18 late_mic 0 reset 0 no_start 0 open 0 gcmp 864

The 12 bench runs passed in both simulators with the same stall, plaintext
and tail figures as in run tail-01, and the same job counts in both:

==============  ======  =====  =====  ==========  ========  =====
Run             Issued  Timed  Clean  Key writes  Late MIC  Reset
==============  ======  =====  =====  ==========  ========  =====
``workload``    40      40     40     0           0         0
``vectors_r8``  11      11     11     0           0         0
``mixed``       47      47     46     1           0         0
``r4``          1,646   1,646  1,641  5           0         0
``r5``          72      72     71     1           0         0
``r6``          10      10     10     0           0         0
``r7``          61      61     61     0           0         0
``order``       9       9      9      0           0         0
``resets``      299     189    189    0           0         110
``m3_windows``  55      55     55     0           0         0
``interleave``  21      21     21     0           0         0
``mld``         54      54     54     0           0         0
==============  ======  =====  =====  ==========  ========  =====

No job ended without its start seen and none was left open. The derivative's
12 runs passed in Verilator with 2,349 CCMP-128 jobs issued, 2,239 timed
(2,232 without contention, all at 23 cycles, and 7 with key copy writes) and
110 cut by a core reset in ``resets``.

Bench faults found
------------------

* The lane bench read the cycle count for the tail after releasing a write
  that was still driven in the cycle of ``done``. The release waits a skew, so
  the count had moved on and the tail came out one cycle long. No job of run
  tail-01 had a write in that cycle. The bench now keeps the cycle of
  ``done`` before any delay.
* The monitor's job line printed a late MIC as ``mic   late``, padded to the
  length of ``staged``, which the sweep's parser would have rejected as an
  unparsed line. No run that the sweep parses has had a late MIC. The text
  now goes through a string.

Not covered
-----------

* The monitor still counts writes, not the lane's stalls, and holds a job to
  at most 23 cycles and its writes. A counted write that adds nothing is
  caught only by the lane bench.
* Jobs that end without the start seen are counted but do not fail a run. No
  run had one.
* The run with the verdict delayed by a cycle (made on the RTL of release
  1.1) was not repeated with the new window.
* Key copy writes of two installs in a row were not analysed, so the bound of
  four writes per window holds for one install.
* The lane bench and the sweep ran in Verilator only, and the derivative's
  bench runs in Verilator only. No gate-level run was made.
