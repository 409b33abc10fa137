maxmpdu-01: maximum-length MPDUs on rxsec and rxsec_s32
=======================================================

The derivative ``rxsec_s32`` has 4,096 words of staging, enough for two
11,454-byte CCMP-128 MPDUs in the lanes while a third lands, where rxsec holds
one. We measured what that gives in sustained throughput and added the run
that its sign-off goal reads (``FIGURE ccmp_max_mpdu_bytes_per_kcycle``, at
least 1,067).

``tests/throughput/gen.py`` now also writes two cases under names of their
own: ``maxmpdu`` (24 CCMP-128 MPDUs of 11,454 bytes, in A-MPDUs of four that
rotate over the three links) and ``ccmp128_mix`` (48 CCMP-128 MPDUs whose
lengths repeat 11,454, 64, 1,500, 256, 4,000, 11,454, 700 and 64 bytes).
Regenerated, the eleven existing cases came out byte for byte as committed.
The testbench selects the design with the defines ``RXSEC_DUT``,
``RXSEC_STAGING_BANKS`` and ``RXSEC_STALL_LIMIT``, and ``tests/run_bench.sh``
and ``tests/throughput/run.sh`` take them from the design description that
``DESIGN_JSON`` names. The derivative's bench plays ``maxmpdu`` with the
stall cause check of the verification document (Derivative rxsec_s32), and
``vectors_r8`` at the end of ``r5`` after both resets, to stay at twelve
runs. rxsec's ``design.json`` is unchanged.

What was run
------------

Everything ran at commit 5670e87 with the testbench, scripts, cases and
``designs/rxsec_s32.json`` of the work tree (``tb/rxsec_tb.sv`` SHA-256
beginning 507d6f79), in Verilator 5.046 and the four-state simulator, at a
clock period of 740.7 ps:

* ``tests/throughput/run.sh``, all 15 rows of the case list, once with
  ``design.json`` and once with ``DESIGN_JSON=designs/rxsec_s32.json``. All
  30 runs passed with every plaintext beat and descriptor checked.
* ``tests/run_bench.sh`` in both simulators for both designs: 24 of 24 runs
  passed for each. The twelve runs took 9.0 s together in Verilator and
  17.0 s in the four-state simulator on rxsec, and 13.8 s and 20.6 s on the
  derivative, where ``maxmpdu`` took 4.8 s and 3.5 s.
* ``signoff run signoff/rxsec.toml --only design,bench -j 4`` and the same on
  a scratch configuration of the derivative outside the repository (its
  limits file, ``designs/rxsec_s32.json``, the SRAM models and the clock
  gating bench with ``RXSEC_DUT=rxsec_s32`` and ``RXSEC_STAGING_BANKS=16``).

::

    maxmpdu                  PASS    4.3 s  lanes 2, steady state 4,21,205344,128990, figure 1591, ...
    PASS  bench        16 of 16 items passed, 67 s
    figures: ... bench_ccmp_max_mpdu_bytes_per_kcycle=1591 bench_rx_stall_unexplained_cycles=3 bench_rx_stall_landing_mpdus=3

Results
-------

Payload bytes per 1,000 cycles over the steady-state window (packets 4 to
the last whole round of the lanes), rounded down, and the longest
``rx_tready`` stall of the run. Both outputs were always ready, so every
stall was clean.

===================  =======  =========  ============  ============
Case                 rxsec    rxsec_s32  Longest       Longest
                                         stall, rxsec  stall, s32
===================  =======  =========  ============  ============
``ccmp128_11454``    795      1,591      12,907        11,459
``maxmpdu``          795      1,591      12,907        11,459
``gcmp256_11454``    1,136    2,275      8,599         7,149
``ccmp128_mix``      1,002    1,561      12,667        11,147
``ccmp128_1500``     1,536    1,538      1,509         1,507
===================  =======  =========  ============  ============

The other ten rows gave the same figures on both designs, but for
``ccmp128_1500_session``, which moved from 1,536 to 1,538 as
``ccmp128_1500`` did. With 11,454-byte MPDUs rxsec gives every job to lane 0 (16
and 0 jobs, 50% lane occupancy), because the next MPDU can start only when
the one in the lane has left. The derivative shares them 8 and 8 and keeps
both lanes 99% busy, so it doubles the rate. The mix gains 56%, and its
lanes are 94% busy on the derivative against 63% on rxsec. The longest stall
stays below either bound (24,000 and 20,000 cycles).

In the sign-off runs the bench took 8.9 s of simulation on rxsec (12 runs)
and 14.5 s on the derivative, 4.4 s of it in ``maxmpdu`` and 0.9 s in
``r5`` with ``vectors_r8``.

Each new check was seen to fail on a bad input (verification document,
Derivative rxsec_s32): a wrong staging size given to the bench, a copy of the
derivative's RTL with a 1,436-word start window, a stall bound of 10,000
cycles, and the clock gating bench on the derivative with 8 banks.

Failed or unchecked
-------------------

The derivative's design check fails because ``flow/s32/settings.tcl``, which
``designs/rxsec_s32.json`` names, does not exist yet. Its bench passed.

The stall cause check fails ``r6`` on both designs, with a clean stall of 88
cycles after the packet that ends 800 bytes into a 1,546-byte MPDU, while the
parser fills the rest of that MPDU with zero words. The interface
specification's list of causes does not name that fill, so either the list
or the design needs a decision. In ``interleave`` the stalls under
back-pressure show no cause for stretches of about 450 and 600 cycles, but no
clean run is longer than 25 cycles and the cause was not found. The check is
on only in ``maxmpdu``.

Gate-level runs, coverage and mutants were not run on the derivative.
