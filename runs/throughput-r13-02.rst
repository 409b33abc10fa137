throughput-r13-02: a longest MPDU and a medium one in turn, with the 256-word start window
==========================================================================================

The design review of release 1.3 (M6.1) estimated that CCMP-128 MPDUs
alternating 11,454 and 2,862 bytes would leave ``rxsec`` below the three
links' peak. This run built that case and measured it on the RTL of commit
153e389, the first release 1.3 RTL, which starts an MPDU once the smaller of
its worst case and 256 words is free. It also played the directed stall
cases of the same case list with the window at 256 words.

What was run
------------

``tests/throughput/gen.py`` now writes ``ccmp128_alternate`` into
``tests/cases/throughput/``: 24 CCMP-128 QoS MPDUs alternating 11,454 bytes
(payload 11,408) and 2,862 bytes (payload 2,816), in A-MPDUs of four that
rotate over the three links, under one key, both outputs always ready. Its
row in the case list carries ``min_mpdu_rate`` = 1,067, and
``tests/throughput/run.sh`` fails a row whose MPDU bytes per 1,000 cycles
over the steady-state window fall below that. No other case file changed.

``tests/throughput/run.sh /var/cache/rxsec/alloc2/throughput-r13-02 alternate``
built the top-level testbench in Verilator 5.046 from the sources of commit
153e389 (``sources.state`` lists no changed source) and played the case::

    ccmp128_alternate        FAIL    2.1 s  MPDU rate 998 bytes per 1,000 cycles, below 1067
    steady state: packets 4 to 21, 128016 payload bytes in 129087 cycles
    LANE rxsec_tb.dut.g_lane[0].u_lane.u_throughput_monitor jobs 12 busy_cycles 171924 ...
    LANE rxsec_tb.dut.g_lane[1].u_lane.u_throughput_monitor jobs 12 busy_cycles 43032 ...
    STALL longest 12546 stalled 138137

The bench itself passed (every plaintext beat and descriptor checked), so
the row failed on its rate alone.

The directed stall cases (``stall_fill``, ``stall_fill_lanes``,
``stall_reorder`` and ``length_error_records``, see run throughput-r13-03)
were played on the bench build of run window-sweep-01 for the 256-word
window. That build takes the parser of the parameterized RTL with a copy of
``rxsec_config.sv`` whose ``START_WORDS`` is 256, which gives the logic of
commit 153e389.

Results
-------

Nine pairs of the window (packets 4 to 21) took 129,087 cycles, one pair
every 14,343 cycles, which is one longest MPDU's lane time. That gives 998
MPDU bytes per 1,000 cycles (991 payload bytes), the review's estimate. The
2,862-byte MPDU (region 360 words) lands whole in the 614 words that the
longest one leaves, 254 words stay free, and the next longest MPDU waits for
the 256 of its start window until the first one is freed. Lane 1 took the 12
medium jobs and was busy for 43,032 cycles against lane 0's 171,924.

The directed cases with the 256-word window, both outputs ready:

========================  ==============  ======================================
Case                      Longest stall   Note
                          (cycles)
========================  ==============  ======================================
``stall_fill``            12,293          PASS (limit 24,000)
``stall_fill_lanes``      15,148          PASS, sized for a 64-word window, so
                                          here the cut MPDU waits for its start
``stall_reorder``         11,498          PASS, longest completion hold 390
``length_error_records``  62              PASS (limit 100)
========================  ==============  ======================================

The other rows of the case list passed on that build with the figures of run
throughput-r13-01, and ``ccmp128_alternate`` failed there too (``maxmpdu``
was not played).

Failed or unchecked
-------------------

``ccmp128_alternate`` failed, as the review expected. Nothing was run on
``rxsec_s32``, and nothing outside the throughput bench.
