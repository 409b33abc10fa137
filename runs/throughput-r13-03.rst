throughput-r13-03: rxsec 1.3 with the 64-word start window, and directed receive stalls
========================================================================================

``rxsec`` now starts an MPDU once the smaller of its worst case and 64 words
is free (``START_WORDS`` in ``rtl/rxsec_config.sv``, chosen in run
window-sweep-01). This run played the whole throughput case list on that
RTL, with the new alternating case and four directed cases built for the
receive-stall derivation of the interface specification (Timing), and ran
the sign-off bench's twelve runs.

What was run
------------

The worktree of branch ``alloc2`` on commit 153e389 with
``rtl/rxsec_config.sv`` and ``rtl/rxsec_header_parser.sv`` changed, as
``sources.state`` lists them. ``tests/throughput/run.sh
/var/cache/rxsec/alloc2/throughput-r13-03`` built the top-level testbench in
Verilator 5.046 and played the 20 rows of ``tests/cases/throughput/cases.csv``
at 740.7 ps. ``tests/run_bench.sh verilator`` ran the twelve runs of
``design.json`` (four minutes with the build). The same case list was played
on ``rxsec_s32`` with ``DESIGN_JSON=designs/rxsec_s32.json`` and the filter
``_``, which leaves out ``maxmpdu`` (19 rows).

``tests/throughput/gen.py`` writes the directed cases. A directed row has no
throughput figure and fails if ``rx_tready`` stays low longer than its
``max_stall`` column:

* ``stall_fill``, the review's case a of M6.2: a longest MPDU and 14 MPDUs
  of 26 words ahead, 250 words free, then a longest MPDU cut by ``rx_tlast``
  after its fourth word, whose zero fill needs the long one's free. Limit
  24,000.
* ``stall_fill_lanes``, the derivation's worst case: two MPDUs of 274 words
  in the lanes, a longest MPDU whose job waits for a lane, and a longest MPDU
  cut after its fourth word with 66 words free. Limit 24,000.
* ``stall_reorder``, the review's case b: four sessions that each hold 127
  MPDUs behind a hole, then a longest MPDU and 15 small session MPDUs that
  each lie beyond their window, so each moves its window on completion,
  then longest MPDUs. Block-ack requests release the last held MPDUs at the
  end. Limit 24,000.
* ``length_error_records``, for M6.4: a longest MPDU and one of 560 words
  leave 54 words free, fewer than the start window, then delimiters of
  12,000 and 16,383 bytes, each followed by five unprotected MPDUs of 4
  words. Limit 100 cycles, far below the 14,000 that a record waiting for
  the start window would take.

Results
-------

All 20 rows passed, with every plaintext beat and descriptor checked::

    ccmp128_alternate        PASS    2.1 s  lanes 2, steady state 4,21,128016,106425, figure 1202, ... longest rx_tready stall 12293 cycles
    stall_fill               PASS    2.1 s  ... longest rx_tready stall 12269 cycles
    stall_fill_lanes         PASS    1.8 s  ... longest rx_tready stall 15904 cycles
    stall_reorder            PASS    2.1 s  ... longest rx_tready stall 11498 cycles
    length_error_records     PASS    0.2 s  ... longest rx_tready stall 62 cycles
    REORDER completions 536 held 4190 longest 390 busy 8647 releases 536 ...
    20 passed, 0 failed

Rates in bytes per 1,000 cycles. The other 15 rows gave the figures of run
throughput-r13-01 exactly.

=========================  ==========  ==========  ==============  ==============
Case                       Payload,    MPDU rate,  MPDU rate,      Payload,
                           64 words    64 words    256 words       ``rxsec_s32``
=========================  ==========  ==========  ==============  ==============
``ccmp128_11454``          1,387       1,393       1,393           1,591
``ccmp128_mix``            1,211       1,225       1,225           1,561
``ccmp128_alternate``      1,202       1,210       998 (FAIL)      1,512
=========================  ==========  ==========  ==============  ==============

The 256-word column is run throughput-r13-02. In the alternating case the
second lane now takes the medium job while the first works on the longest
one, nine pairs take 106,425 cycles instead of 129,087, and the two lanes
hold a job 93% of the time.

Longest ``rx_tready`` low run, in cycles:

========================  ======  ===========  ==============
Case                      rxsec   rxsec,       ``rxsec_s32``
                                  256 words
========================  ======  ===========  ==============
``stall_fill``            12,269  12,293       11,459
``stall_fill_lanes``      15,904  15,148       12,425
``stall_reorder``         11,498  11,498       11,498
``length_error_records``  62      62           62
========================  ======  ===========  ==============

``stall_fill_lanes`` gave the longest stall seen in ``rxsec``, 15,904 cycles
against the derived 18,008 for its shape without the reorder term. The gap
is the lane work that the two 274-word MPDUs get done while the longest MPDU
lands. In ``stall_reorder`` a completion waited 390 cycles behind a read-out
of 127 held descriptors (about 3 cycles each), but the read-outs came while
the longest MPDU was still in its lane, so they did not lengthen the stall.
The cases are sized for ``rxsec``'s staging, so on ``rxsec_s32`` none builds
its worst case.

To see the ``max_stall`` check fail, the parser was copied outside the
repository with ``allocate_error`` also requiring the start check (``fits
&& fits_valid``), and ``length_error_records`` was played on that copy::

    length_error_records     FAIL    0.3 s  rx_tready low for 12349 cycles, above 100

The sign-off bench's twelve runs passed in Verilator. Their longest stall
with both outputs ready was 1,703 cycles, in ``r5``, as before.

Failed or unchecked
-------------------

Nothing failed on the 64-word RTL. The four-state simulator, gate-level
runs, coverage, mutants and sign-off were not run. No case puts the reorder
stage's read-outs on a stall's critical path, and no directed case is built
for ``rxsec_s32``'s staging, whose derived bound (22,130 cycles) is the
larger. ``rxsec_s32``'s bench still holds a clean stall to 20,000 cycles.
The room condition of M6.3 has no directed case, and nothing was run with
``EARLY_START`` off.
