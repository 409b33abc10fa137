throughput-r13-01: throughput of rxsec 1.3 and the lag of the registered checks
===============================================================================

Release 1.3 of ``rxsec`` starts an MPDU early, once the smaller of its worst
case and 256 words of staging is free, and then writes it word by word as
room appears (specification, Allocation). This run measured the release 1.3
RTL with the throughput cases that gave release 1.2's figures (runs
throughput-01 and maxmpdu-01), and traced how many cycles the parser's
registered checks and the ready chain take to let the receive stream go on
after a free.

What was run
------------

The RTL was that of commit e2b66ed, with no source changed (``sources.state``
of the build lists none), ``tb/rxsec_tb.sv`` with SHA-256 beginning ff8f33b4
and ``design.json`` as committed. ``tests/throughput/run.sh`` built the
top-level testbench in Verilator 5.046 in about three minutes and played all
15 rows of ``tests/cases/throughput/cases.csv`` at 740.7 ps, 14 seconds of
simulation together. All 15 passed with every plaintext beat and descriptor
checked::

    ccmp128_11454   PASS  2.3 s  lanes 2, steady state 4,13,114080,82220, figure 1387, lane jobs, by lane, busy, span 16,8/8,253952,275316, longest rx_tready stall 12293 cycles, ...
    gcmp256_11454   PASS  2.6 s  lanes 2, steady state 4,13,114000,57430, figure 1985, lane jobs, by lane, busy, span 16,8/8,173431,192332, longest rx_tready stall 7984 cycles, ...
    maxmpdu         PASS  3.8 s  lanes 2, steady state 4,21,205344,147996, figure 1387, ...
    ccmp128_mix     PASS  2.2 s  lanes 2, steady state 4,45,160982,132930, figure 1211, ...
    LANE rxsec_tb.dut.g_lane[0].u_lane.u_throughput_monitor jobs 8 busy_cycles 123583 first_issue 854 last_done 130290
    LANE rxsec_tb.dut.g_lane[1].u_lane.u_throughput_monitor jobs 8 busy_cycles 130369 first_issue 2289 last_done 138511
    15 passed, 0 failed

Results
-------

Payload bytes per 1,000 cycles over the steady-state window, rounded down,
with MPDUs back to back on three links and no back-pressure. The release 1.2
column is run throughput-01's (maxmpdu-01's for ``ccmp128_mix``), and the
``rxsec_s32`` column is maxmpdu-01's.

=================  ==========  =========  ===========  ===========  ==========  =========  =============
Case               Payload,    MPDU       Payload,     Payload,     Jobs by     Lane       Longest stall,
                   1.3         rate, 1.3  release 1.2  rxsec_s32    lane, 1.3   occupancy  1.3 (cycles)
=================  ==========  =========  ===========  ===========  ==========  =========  =============
ccmp128_64         336         1,196      336          336          48/48       98%        83
ccmp128_256        1,210       1,475      1,210        1,210        32/32       99%        276
ccmp128_1500       1,536       1,585      1,536        1,538        20/20       99%        1,509
ccmp128_11454      1,387       1,393      795          1,591        8/8         92%        12,293
maxmpdu            1,387       1,393      795          1,591        12/12       93%        12,293
ccmp128_mix        1,211       1,225      1,002        1,561        24/24       93%        11,523
gcmp256_64         400         2,560      400          400          48/48       96%        98
gcmp256_256        1,828       2,316      1,828        1,828        32/32       99%        151
gcmp256_1500       2,202       2,284      2,202        2,202        20/20       99%        931
gcmp256_11454      1,985       1,994      1,136        2,275        8/8         90%        7,984
=================  ==========  =========  ===========  ===========  ==========  =========  =============

The three session rows and the two rows with 20% back-pressure gave the
rates of their plain cases (399 and 400 under back-pressure). Up to 1,500 bytes nothing changed, because the lanes set the rate and
staging never waits there. The mixed case's mean MPDU over its window is
3,878 bytes.

With 11,454-byte MPDUs the two lanes now share the jobs 8 and 8, where
release 1.2 gave all 16 to lane 0. One MPDU leaves every 8,222 cycles
(82,220 cycles for the ten MPDUs of the window), against 14,342 in release
1.2 and about 7,170 in ``rxsec_s32``. The second MPDU lands 614 words before
staging is full, and its lane decrypts those while the first is still in the
other lane, so about 6,140 of its 14,326 lane cycles (614 words at 10 cycles
each) overlap the one ahead, close to the 6,120 cycles gained per MPDU.
The lane monitor counts a lane busy while it holds a job, also while it
waits for words, so the busy cycles per MPDU rose from 14,326 to 15,872 and
the 92% occupancy includes those waits. The whole case took 138,511 cycles
to the last lane verdict, against 230,311 in release 1.2. The MPDU rate of
1,393 is above the three links' peak of about 1,070, and so is every other
row's. The longest stall fell from 12,907 to 12,293 cycles (9.1 us), still
about one lane job of 11,454 bytes.

Lag of the registered checks
----------------------------

A scratch build of the same testbench had two monitors bound into ``rxsec``,
outside the repository and not committed. One counted, for every change of
``free_ptr`` in a cycle with ``rx_tvalid`` high, ``rx_tready`` low and no
staging write, the cycles to the parser's next write, to ``ing_we`` and to
``rx_tready`` high. The other printed the parser's and scanner's ready chain
cycle by cycle for the first twelve such frees of a run. Cycle 0 is the first
cycle in which ``free_ptr`` shows the free.

==============================  =====================  ======  =====  ======  ============
Run                             Wait ended by the      Frees   Write  ing_we  rx_tready
                                free                                          high
==============================  =====================  ======  =====  ======  ============
ccmp128_11454                   room                   15      +1     +2      +3
gcmp256_11454                   room                   15      +1     +2      +3
ccmp128_mix                     room                   11      +1     +2      +3
ccmp128_1500 with +bp=90        start window           23      +1     +2      +3
ccmp128_mix with +bp=80         room, start window     11, 5   +1     +2      +3
r6 with +gaps=5, printed        all 16 tags in use     11      +2     +3      +4
==============================  =====================  ======  =====  ======  ============

In all 80 frees that ended a wait for room or for the start window, the room
or start check saw the free one cycle later and the writer wrote in cycle +1.
The parser's queue reported space in +2, the scanner took its waiting beat
and freed its input buffer in the same cycle, and ``rx_tready`` rose in +3.
After a tag free the allocation came in +1 and the first word after the four
that need no allocation in +2, so ``rx_tready`` rose in +4 (the eleven tag
frees of ``r6`` printed cycle by cycle). The twelfth printed free of ``r6``
ended the wait of a length-error record for a tag, which was taken in +1,
with ``rx_tready`` high in +3. Of the eight frees of ``r6`` that were not
printed, the write came in +2 in six and in +4 in two, and ``rx_tready`` rose
in +3 in four and in +4 in four. Their causes were not traced. The free itself came 3 cycles after
the handshake of the MPDU's last plaintext beat in every event, since the
reorder stage took each completion at once.

The twelve runs of the sign-off bench (``design.json``'s list) passed in the
same scratch build, in Verilator only. Their longest stall with both outputs
ready was 1,703 cycles, in ``r5``, as on the release 1.2 RTL.

Failed or unchecked
-------------------

Nothing failed. The four-state simulator, gate-level runs, coverage, mutants
and sign-off were not run on the release 1.3 RTL here. The scratch bench runs
did not go through ``tests/run_bench.sh``. No trace met a receive beat that
carries two records or a pad word as the first write after a free, which the
interface specification counts as one more cycle each. The bench's stall
limit for ``rxsec`` (``RXSEC_STALL_LIMIT``) is still 24,000 cycles, above the
20,000 that the interface specification now promises. No run streamed
11,454-byte MPDUs long enough to come near the bound.
