throughput-01: sustained throughput by MPDU length
==================================================

We measured the steady-state plaintext rate of the two-lane block for CCMP-128 and
GCMP-256 at MPDU lengths of 64, 256, 1,500 and 11,454 bytes. The length is the one the
delimiter announces: the 26-byte QoS MAC header, the 8-byte security header, the payload,
the MIC (8 bytes for CCMP-128, 16 for GCMP-256) and the FCS. Each case streams MPDUs of
one length back to back, in A-MPDUs of four that rotate over the three links under one
key, with no back-pressure and no input gaps (96, 64, 40 and 16 MPDUs by length).

``tests/throughput/gen.py`` wrote the cases into ``tests/cases/throughput/`` from the
reference model, and ``tests/throughput/run.sh`` built the top-level testbench in
Verilator 5.046 and played each case with ``+throughput``. The RTL was that of commit
b04314e. The testbench was the work tree's copy (SHA-256 beginning dfeebf7b), because the
``+throughput`` option was not yet committed. The clock period was 740.7 ps and ``CAPABILITY``
reported 2 lanes. A monitor bound into every lane (``tests/throughput/lane_monitor.sv``)
counted each lane's jobs and busy cycles, because the testbench has no view of the lanes.
The build took about two minutes and the eight runs 8 seconds together. All eight passed
with every plaintext beat and descriptor checked::

    ccmp128_11454    PASS    3.5 s  lanes 2, steady state 4,13,114080,143420, figure 795, ...
    LANE g_lane[0].u_lane.u_throughput_monitor jobs 16 busy_cycles 229216 first_issue 854 last_done 230311
    LANE g_lane[1].u_lane.u_throughput_monitor jobs 0 busy_cycles 0 first_issue -1 last_done -1
    8 passed, 0 failed

Results
-------

The testbench's figure (``FIGURE ccmp_bytes_per_kcycle``, printed under that name for
GCMP-256 too) counts payload bytes. The MPDU-byte figure is the same window's packet
count times the MPDU length. Both are bytes per 1,000 cycles, rounded down.

========  ======  =======  ======  =======  =========  =========  =======  ============
Cipher    MPDU    Payload  MPDUs   Cycles   Two lanes  Two lanes  A lane   Against the
          bytes   bytes                     payload    MPDU                peak of 1,070
========  ======  =======  ======  =======  =========  =========  =======  ============
CCMP-128  64      18       90      4,815    336        1,196      168      above
CCMP-128  256     210      58      10,063   1,210      1,475      605      above
CCMP-128  1,500   1,454    34      32,164   1,536      1,585      768      above
CCMP-128  11,454  11,408   10      143,420  795        798        397      below
GCMP-256  64      10       90      2,250    400        2,560      200      above
GCMP-256  256     202      58      6,409    1,828      2,316      914      above
GCMP-256  1,500   1,446    34      22,321   2,202      2,284      1,101    above
GCMP-256  11,454  11,400   10      100,350  1,136      1,141      568      above
========  ======  =======  ======  =======  =========  =========  =======  ============

MPDUs and cycles are the steady-state window's. A lane is the two-lane payload figure
over the lane count, and the last column judges the MPDU-byte figure.

The three-link peak of the receive side is about 1,070 bytes per 1,000 cycles. The links
deliver whole MPDUs, so we judge against the MPDU-byte figure. On that basis two lanes
fall below the peak only for CCMP-128 at 11,454 bytes (798), and GCMP-256 at that length
clears it by only 7% (1,141). Counted in payload bytes, the 64-byte MPDUs fall below it
as well (336 for CCMP-128 and 400 for GCMP-256), because a 64-byte MPDU carries only 18
or 10 payload bytes.

Each lane against the arithmetic
--------------------------------

A CCMP-128 lane runs the payload blocks plus B0 and two AAD blocks at 20 cycles each,
and a GCMP-256 lane runs the payload blocks plus the J0 block at 14 cycles each (the
specification's sections Crypto lane and Throughput). The measured column is the lane's
busy cycles per MPDU from the lane monitor, and the rates are payload bytes per 1,000
busy cycles.

========  ======  ===================  ========  ========  ========  =========
Cipher    MPDU    Blocks x cycles      Measured  Expected  Measured  Lane
          bytes   per block            cycles    rate      rate      occupancy
========  ======  ===================  ========  ========  ========  =========
CCMP-128  64      5 x 20 = 100         105       180       171       98%
CCMP-128  256     17 x 20 = 340        345       617       608       99%
CCMP-128  1,500   94 x 20 = 1,880      1,890     773       769       99%
CCMP-128  11,454  716 x 20 = 14,320    14,326    796       796       50%
GCMP-256  64      2 x 14 = 28          48        357       208       96%
GCMP-256  256     14 x 14 = 196        219       1,030     922       99%
GCMP-256  1,500   92 x 14 = 1,288      1,311     1,122     1,102     99%
GCMP-256  11,454  714 x 14 = 9,996     10,019    1,140     1,137     50%
========  ======  ===================  ========  ========  ========  =========

CCMP-128 lanes come within 5 to 10 cycles of the arithmetic at every length. GCMP-256
lanes take 20 to 23 cycles more than the block count gives, which is set-up, the fill of
the second counter operation and the GHASH tail together. We did not split that further.
It costs little at 1,500 bytes but nearly doubles the lane time of a 64-byte MPDU. Up to
1,500 bytes both lanes are busy 96% to 99% of the time, so the lanes set the rate there,
and the two-lane figure is twice a lane's.

At 11,454 bytes the second lane never takes a job (16 jobs on lane 0, none on lane 1),
so two lanes give one lane's rate. Staging holds 2,048 words, and an 11,454-byte MPDU
takes 1,434 of them (6 for the headers, 1,426 for the payload and 2 for the MIC), so the
parser cannot allocate the next MPDU until the drain has freed the last one. The
per-lane figure as the sign-off limits compute it (figure over lanes) is then 397. The
limit of 750 is checked on the workload's 1,500-byte payloads only, but read at this
length it would fail, although the working lane runs at 796.

A side check with the same generator and testbench, on cases written outside the
repository and not part of ``run.sh``, put the edge between 8,158 and 8,174 bytes for
CCMP-128. At 8,158 bytes (1,022 words an MPDU) both lanes took 8 jobs and the figure was
1,587. At 8,174 bytes (1,024 words, two of which fill staging exactly) lane 1 took none
and the figure was 793. At 7,991 bytes both lanes worked for both ciphers (1,580 for
CCMP-128 and 2,264 for GCMP-256).

Checks of the script
--------------------

``run.sh`` failed as it should on four bad inputs. With ``WATCHDOG_US=5`` the bench
stopped at its watchdog (``watchdog: run time limit reached``). With ``TIMEOUT_S=1`` both
11,454-byte runs were stopped as hung. A build from the committed testbench, which has no
``+throughput``, passed every run but printed no figure, and the script failed with ``no
throughput figure in the log``. A case list that gave 19 payload bytes for the 64-byte
CCMP-128 case failed on ``1620 payload bytes in 90 packets, expected 1710``.

Not measured
------------

Back-pressure, input gaps, mixed lengths in one stream, other header shapes (4-address,
HT Control, non-QoS), block-ack sessions, key installs during traffic, more than two
lanes and the gate-level netlist were not run. The receive stream ran at its full 8
bytes a cycle, faster than any air rate, so these are the block's limits and not a
link's. The three-link peak itself was not derived here. The testbench cannot name its
figure by cipher, and the case files cannot say that they are generated, because the
file format has no comment record. ``tests/cases/throughput/cases.csv`` carries that
mark instead. A comment record in the case reader and a figure name that follows the
cipher would remove both gaps.

throughput-02: receive-stream stalls
------------------------------------

Run throughput-02 played the same eight cases with a second monitor bound to the top,
which counts the longest run of cycles in which ``rx_tvalid`` is high and ``rx_tready``
low. Every figure of throughput-01 came out the same. The stream offered a beat in every
cycle, eight times the three links' peak, so staging filled and these are the longest
stalls that the block imposes when it is the bottleneck.

========  ======  ==============
Cipher    MPDU    Longest stall
          bytes   (cycles)
========  ======  ==============
CCMP-128  64      83
CCMP-128  256     276
CCMP-128  1,500   1,509
CCMP-128  11,454  12,907
GCMP-256  64      98
GCMP-256  256     151
GCMP-256  1,500   931
GCMP-256  11,454  8,599
========  ======  ==============

The longest, 12,907 cycles (9.6 us), is one CCMP-128 lane job of 11,454 bytes, during
which staging holds the next MPDU's allocation back. At the links' peak of 1.07 bytes a
cycle the three receive FIFOs fill by about 13.8 KB together in that time. Stalls during
a key install, which waits for its context's MPDUs to leave, were not measured.
