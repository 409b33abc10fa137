Verification
============

The block is checked against a bit-exact reference model written in Python.
The model takes the same A-MPDUs and register accesses as the block and
gives the plaintext beats and descriptors that the block must produce. The
scenarios of the top-level testbench are generated from it as case files,
which the testbench replays and compares.

Reference model
---------------

The model is the package ``model/``. The case generators import it through
``model/rxsec_model.py``, which gathers the whole API.

==================  ==========================================================
File                Contents
==================  ==========================================================
``aes.py``          AES-128 and AES-256 forward cipher and key expansion
                    (FIPS 197). The S-box is computed from the inverse in
                    GF(2^8) and the affine transform.
``ccm.py``          CCM with any nonce length, B0, counter blocks and the AAD
                    with its 2-byte length
``gcm.py``          GCM with a 96-bit IV, GHASH and the subkey H
``framing.py``      Delimiter and its CRC-8, FCS, MAC header builders, AAD and
                    nonce construction, the MLD addresses of an AAD and nonce,
                    CCMP-128 and GCMP-256 encapsulation, A-MPDU assembly
``block.py``        Transaction-level model of the block: scanner, parser,
                    decryption, plaintext packets, descriptors, reorder,
                    replay check, registers and key install
``cases.py``        ``CaseWriter``, which drives a ``Block`` and writes the
                    case files
``rxsec_model.py``  The API, and ``key_copy_rows`` for the rows of a lane's
                    key copy
==================  ==========================================================

The cipher code is the project's own. The frame builders (``data_frame``,
``protect_ccmp``, ``protect_gcmp``, ``ampdu``) play the transmitter, and the
block model decrypts what they build with its own parser, so a test frame
passes through both sides.

The MLD addressing follows IEEE Std 802.11be-2024, 12.5.2.3.3, as the
specification states it. ``mld_header`` gives the MAC header that an AAD and
nonce are built from: Address 1 and 2 take the recipient's and the
transmitter's MLD addresses, and Address 3 takes the AP MLD address where it
holds the BSSID (To DS and From DS both 0, or any A-MSDU). The transmitter
side passes ``mld=(recipient, transmitter, AP)`` to ``protect_ccmp`` or
``protect_gcmp``, and the frame on the air keeps its link addresses. The block
model uses ``OWN_MLD`` and ``AP_MLD`` in the same way for a decrypted frame of
a marked context whose Address 1 is individual, and the received header for
every other frame.

Operation
~~~~~~~~~

``Block(lanes=4)`` carries out each call to completion before the next one.
``receive(ampdu, link, error_at, lost_at)`` is one packet of the receive
stream. ``error_at`` and ``lost_at`` are byte offsets into the packet, and
the beat that holds each offset carries the receive error or lost-data flag.
When the call returns, every MPDU of the packet has been scanned, decrypted,
drained and handed to the reorder stage. ``reg_write`` and ``reg_read`` act
after all the traffic given so far, and ``fire_hole_timeouts()`` makes every
session that holds an MPDU time out once.

The outputs accumulate in ``plaintext`` (one ``Packet`` per MPDU in arrival
order, each with its bytes, a care flag per byte and its ``pt_tuser``
fields) and ``descriptors`` (128-bit integers in release order).
``descriptor_records`` holds the same descriptors field by field. Timing,
back-pressure and resets in mid-traffic are not modelled. A scenario whose
outcome depends on them must quiesce first (see Case files).

Tests
~~~~~

The model's own tests are ``model/test_*.py``. They need pytest and the
``cryptography`` package (``tests/requirements.txt``) and run with
``python3 -m pytest -q model`` in about two seconds.

============================  ================================================
Test                          Figures
============================  ================================================
AES-128, AES-256              FIPS 197, Appendix C.1 and C.3 ciphertexts.
                              Appendix A.1 and A.3, last four words of the
                              key schedule. Section 5.1.1, S-box of 0x53.
CCMP-128 MPDU                 IEEE Std 802.11-2020, J.6.4 (CCMP test vector):
                              TK, PN, MAC header, plaintext, nonce, AAD and
                              the encrypted MPDU with MIC and FCS
GCMP-256 MPDU                 The GCMP-256 test vector of IEEE P802.11ac
                              (draft 7.0), M.11.1: TK, PN, QoS data header
                              with TID 3, the encrypted body and tag
GCM with a 256-bit key        The Galois/Counter Mode of Operation (McGrew and
                              Viega), test cases 14 and 16
CCM and GCM cross-checks      200 random frames each against AESCCM and
                              AESGCM of the ``cryptography`` package, with a
                              tampered frame that must fail
MLD addressing                AAD and nonce bytes written out by hand for each
                              combination of To DS and From DS and for
                              A-MSDUs, CCMP-128 and GCMP-256 frames against
                              AESCCM and AESGCM with those bytes, register
                              reset values and read-back, ``INSTALL[5]`` and
                              ``CONTEXT[2]``, and the verdicts of marked,
                              unmarked and group frames protected with the
                              link or the MLD addresses
Framing                       Padding delimiter 00 00 14 4E, delimiter fields,
                              FCS against ``zlib``, header lengths, AAD masks,
                              TID in the CCMP nonce
Block                         Reorder (hold, duplicate, old, beyond-window
                              flush, modulo-4096 wrap, BAR, hole timeout,
                              session end, install flush), replay (strictly
                              greater PN, classes, no counter write from a bad
                              FCS, group key starting PN), early replay check
                              (a recorded MPDU far behind, at WinStart and in
                              a free slot, a genuine window move, a move
                              checked before its flush, old and duplicate
                              kept, unprotected session MPDUs), scanner and
                              parser statuses, plaintext beats and descriptor
                              fields, header fields of MPDUs shorter than
                              their MAC header
Case files                    Record formats and Q totals of a small case
============================  ================================================

Every test compares against its expected figures through the ``expect``
fixture of ``model/conftest.py``. ``python3 -m pytest -q model --flip``
inverts the lowest bit of each expected figure, and every test must then
fail. The run gave 62 passed without the option and 62 failed with it.

Model decisions
~~~~~~~~~~~~~~~

The interface specification leaves the following open. The model does as
shown, and the RTL must do the same.

=====================================  =======================================
Case                                   Model
=====================================  =======================================
EOF and reserved delimiter bits        Ignored apart from the CRC.
Receive error flag                     Sets ``fcs_error`` on every MPDU with
                                       at least one byte (FCS included) in
                                       the flagged beat. Delimiter and
                                       padding bytes belong to no MPDU.
Lost-data flag                         The MPDU in progress (its delimiter
                                       seen) is cut at the start of the
                                       flagged beat, even with no byte
                                       received. The search restarts at that
                                       beat. With no MPDU in progress the
                                       flag has no effect.
Cut MPDU, verdict                      ``aborted``, plus ``fcs_error`` if a
                                       flagged beat was seen before the cut.
                                       The FCS is not checked and
                                       ``mic_error`` is never set.
Cut MPDU, plaintext                    The full length the delimiter
                                       announced. Bytes after the cut are
                                       undefined (care 0). For a decrypted
                                       MPDU the whole payload is undefined,
                                       so a lane may stop at the cut.
Cut MPDU, classification               Header bytes not received read as 0.
                                       A protected data frame cut before the
                                       end of its CCMP or GCMP header is not
                                       decrypted and has no status bit but
                                       ``aborted``, and ``fcs_error`` if a
                                       flagged beat came before the cut.
Frame shorter than its header          Header fields take the FCS bytes where
                                       they lie on the FCS, and read as 0
                                       past the MPDU's last byte.
Order of parser checks                 Shorter than MAC header, 8 bytes and
                                       FCS:
                                       ``length_error``. Then Extended IV
                                       clear: ``unsupported``. Then key map
                                       entry not valid or context not
                                       installed: ``no_key``. Then shorter
                                       than header, 8, MIC and FCS:
                                       ``length_error``. Only the first that
                                       applies is set.
MAC header on the plaintext stream     Delivered as received, Protected Frame
                                       bit included.
``pn``, ``key_id``, ``context``        0 unless the MPDU was decrypted.
``sn`` and ``fragment``                From Sequence Control for management
                                       and data frames, 0 for control and
                                       extension frames.
Length-error delimiter descriptor      Only ``link``, ``arrival`` and the
                                       verdict are set.
Session of an unprotected frame        Key map entry {link, 0, 0} must be
                                       valid, its context must be the
                                       session's and must have no key.
Two sessions that match                The lowest-numbered one takes the MPDU.
``in_session`` and ``session``         Set on every good session MPDU,
                                       including those released at once,
                                       duplicates and old ones.
``flushed``                            Set only on MPDUs released behind a
                                       new WinStart. The in-sequence run
                                       that follows a move is not flushed,
                                       so a hole timeout sets no ``flushed``.
Old and duplicate MPDUs                No replay check and no counter write.
BAR                                    Moves the window only when
                                       0 < (SSN - WinStart) mod 4096 < 2048.
                                       Ignored on a session that is not
                                       valid.
Key install and session end            Every held MPDU of a session of that
                                       context (or of that session) is
                                       released in sequence order with
                                       ``flushed``, WinStart moving past the
                                       last one. The flushed MPDUs are checked
                                       against the old counters.
``SESSION`` write to a valid session   Ends it as above, then starts it with
                                       the new fields.
``SESSION`` read                       TID, context and valid as last
                                       written. WinStart is the written one,
                                       then follows the window while valid.
Key and starting PN registers          Kept after an install, so one without
                                       new writes reuses them. The core reset
                                       clears them.
``STATUS``                             Reads 0, since every install has
                                       finished between two model calls.
=====================================  =======================================

The hole timer is not modelled in cycles. A scenario that uses it keeps
``HOLE_TIMEOUT`` at 0 during traffic, quiesces, writes it, and then idles
for more than the timeout, telling the model how many timeouts fire in that
time. The specification should state when a session's timer starts and
whether a write of ``HOLE_TIMEOUT`` restarts it.

Case files
----------

Each case NAME has three text files in ``tests/cases/``, written by
``CaseWriter`` and read by the testbench with ``$fscanf``: NAME.stim (the
stimulus), NAME.pt (every expected plaintext beat, in order) and NAME.desc
(every expected descriptor, in order). Every line is one record whose fields
are separated by a single space. Numbers are lower-case hexadecimal without
a prefix, at the fixed width given in brackets. The files have no comments
and no blank lines. The reader treats a record type or field count it does
not know as a bench failure, never as something to skip.

NAME.stim records, carried out in order:

===========================================  =================================
Record                                       Meaning
===========================================  =================================
``B tdata[16] tkeep[2] tuser[1] tlast[1]``   One receive-stream beat. The
                                             bench inserts idle cycles
                                             between beats only in a run that
                                             asks for gaps.
``W addr[3] data[8]``                        Register write. The bench waits
                                             for ``reg_ack`` before the next
                                             record.
``R addr[3] data[8]``                        Register read. ``reg_rdata`` at
                                             ``reg_ack`` must equal data.
``Q beats[8] descs[8]``                      Wait until that many plaintext
                                             beats and descriptors, counted
                                             from the start of the case, have
                                             been received.
``I cycles[8]``                              That many core cycles without a
                                             beat.
``H cycles[8]``                              ``pt_tready`` low for that many
                                             core cycles from here on. The
                                             next record follows at once.
``E``                                        End of stimulus. The bench then
                                             waits for every expected output,
                                             under a watchdog.
===========================================  =================================

NAME.pt holds one ``P tdata[16] tkeep[2] tuser[4] tlast[1] care[1]`` record
per plaintext beat. With care 0, tdata is not compared (bytes whose value is
undefined after a cut). tkeep, tuser and tlast are always compared. Bytes
outside tkeep are written as 00 and are not compared.

NAME.desc holds one ``D desc[32]`` record per descriptor.

tdata carries byte 0 of the beat in bits 7:0, as on the streams, so the
first byte of a frame is the last pair of hex digits. For example, a beat
holding the bytes 88 40 00 00 02 00 00 00 is written 0000000200004088.

By default ``CaseWriter.write`` and ``CaseWriter.read`` put a Q record ahead
of the access when beats have been sent since the last one. The access then
meets the block in the state the model assumes. A scenario that wants an
access in mid-traffic passes ``settle=False`` and must make sure that the
outcome does not depend on timing.

The model has no timing, so an H record changes no expected output. It lets a
scenario fill the staging buffer while the drain is held (``hold_plaintext``
in ``tests/gen_cases.py``). ``requests`` uses it to keep an MPDU on the
plaintext stream while host requests wait behind it. An H record of 0 cycles
followed by a Q record for one more beat lets a held MPDU's first beat out
before a write, and the next H record holds the stream again
(``release_first_beat``). A ``BAR``, ``SESSION`` or ``INSTALL`` write acts
only when every MPDU that was allocated before it has left the plaintext
stream, so with the output held several requests wait together, and the block
must still carry them out in the order written.

``null_last_beat`` in ``tests/gen_cases.py`` ends the packet just written with
a beat of null bytes (tkeep 00) that carries ``rx_tlast`` and, if asked, a
flag in ``rx_tuser``. The packet must end at a beat boundary, and the model
takes it without that beat, since a null beat holds no byte of any MPDU.

``write_inside`` in ``tests/gen_cases.py`` puts a write between two beats of
one A-MPDU, and the model still takes it after the whole A-MPDU. The ``r7``
run uses it for an ``INSTALL`` that lands after an MPDU's headers and before
its body. The outcome then rests on the parser allocating the MPDU, with a
lane and a tag free, in the time the write takes to reach the core (at least
three ``reg_clk`` cycles, about 20 core cycles). The RTL allocates a few cycles
after the headers arrive. The interface specification gives no bound for
this.

``wait_for`` in ``tests/gen_cases.py`` writes a Q record for output counts
taken earlier in the scenario, so the stream pauses until those outputs are out
while the packets sent since then may still be in the block. The ``mld`` run uses
it to write new MLD addresses once every MPDU of a marked context has its
descriptor out, with only group, legacy and unprotected MPDUs in flight. The
specification makes the outcome definite there, because those MPDUs do not use
the addresses and every marked MPDU after the last write's ``reg_ack`` uses the
new ones. The model takes such a write after all the traffic so far, so it
cannot show an MPDU in between, which may take either value.

Three cases hold two scenarios each, played in order in one run:
``vectors_r8`` (``vectors``, then ``r8``), ``m3_windows`` (``m3``, then
``windows``) and ``mixed`` (``mixed``, then ``errors``). The scenarios of
``vectors_r8`` and ``m3_windows`` use disjoint key map entries, contexts and
sessions, so the second sees only the arrival numbers and counters that the
first leaves. ``errors`` first ends the four sessions, then writes its own key
map entries and installs contexts 0 and 1 again with new keys, so it starts
from fresh replay counters and sees only the arrival numbers and counters of
``mixed``.

Testbench
---------

The top-level testbench ``tb/rxsec_tb.sv`` (module ``rxsec_tb``) drives the
block as the receive FIFOs, the RX DMA and the host would, and checks every
output against the case files of the model. It was written from the interface
specification, not from the RTL. Verilator builds it with ``--binary
--timing`` and runs it once per entry of ``bench.plusargs`` in
``design.json``. A run passes when its last line is ``BENCH PASS``. The first
failed check prints its reason and ``BENCH FAIL`` and ends the run.

The core clock period comes from ``+period_ns`` (0.7407 ns by default) and
``reg_clk`` runs at 5 ns with an offset of 1.37 ns, so the two clocks keep
moving against each other. Both resets are held low for 50 ns at the start.
The bench changes every input 0.1 ns after a core clock edge (1 ns after a
``reg_clk`` edge) and samples the outputs on the edge, so no simulator can
order its drive before the design's sampling of the same edge.

The bench plays NAME.stim in order. Beats go out back to back unless the run
asks for gaps, register accesses follow the request and acknowledge protocol
(one access at a time, ``reg_req`` dropped after ``reg_ack`` and sampled low
before the next), Q, I and E records wait as the case format says, and an H
record holds ``pt_tready`` low beside any back-pressure the run asks for. The
output side checks the following on every core clock edge.

* Every accepted plaintext beat equals the next record of NAME.pt (the bytes
  of tdata that tkeep enables, only where care is 1), tkeep is contiguous from
  bit 0, and only a last beat has tkeep other than all ones.
* Every accepted descriptor equals the next record of NAME.desc.
* Data and sideband of both output streams stay stable while valid is high
  and ready is low, and valid does not fall before the transfer.
* A descriptor is offered only after the last beat of its plaintext packet
  was accepted, at an earlier edge. The packet is found from the
  descriptor's ``arrival`` field, and its byte count must equal the
  descriptor's ``length``. Packets leave in arrival order and exactly the
  MPDUs with a nonzero length have one, which gives the packet of each
  arrival.
* No beat or descriptor comes beyond those expected, also in the 300 cycles
  after the last one.
* ``reg_ack`` comes only while ``reg_req`` is high, for one cycle, with
  ``reg_rdata`` 0 after a write. The handshake outputs are never unknown
  after reset.

A watchdog ends any wait after 26,000 core cycles (4,000 ``reg_clk`` cycles
for an access), and every run ends after 500 us of simulated time.

========================  ===================================================
Plusarg                   Effect
========================  ===================================================
``+test=NAME``            Case NAME, or the reset run for ``resets``
``+seed=N``               Seed of the random gaps, back-pressure and reset
                          instants
``+gaps=P``               Before each receive beat, an idle cycle with
                          probability P% (repeated)
``+bp=P``                 ``pt_tready`` and ``desc_ready`` each low with
                          probability P% in every cycle
``+install_hold=N``       ``desc_ready`` low for N cycles from the first of
                          a run of writes that holds an ``INSTALL`` write
``+watchdog_us=N``        Run time limit in us of simulated time
``+max_mpdu``             After the case, ``FIGURE
                          ccmp_max_mpdu_bytes_per_kcycle`` over the window
                          of the throughput figure
``+min_landing_mpdus=N``  Fails unless some clean
                          stall had N MPDUs in flight with the last one
                          landing
``+then=NAME,...``        After the case, for each NAME in turn, both
                          resets and then case NAME
========================  ===================================================

Throughput
~~~~~~~~~~

The workload run streams 40 CCMP-128 MPDUs with 1,500-byte payloads in ten
A-MPDUs, back to back at full rate. The lanes are the bottleneck, so the
receive stream stalls on staging and every lane stays busy until the input
ends. The bench reads ``LANES`` from ``CAPABILITY`` and prints it as
``FIGURE lanes``. It notes the cycle in which each plaintext packet's last
beat is accepted and counts its payload bytes (the packet's bytes less its MAC
header, found from the Frame Control field of the first beat). The steady
state leaves out the first two rounds of the lanes (2 x ``LANES`` packets)
and the last round, and covers whole rounds in between. With 4 lanes it runs
from the end of packet 8 to the end of packet 36. ``FIGURE
ccmp_bytes_per_kcycle`` is the payload bytes of those packets times 1,000
over the cycles between the two ends. The same run gives the activity for the
power analysis.

``maxmpdu`` streams 24 CCMP-128 MPDUs of 11,454 bytes (11,408 payload bytes)
in six A-MPDUs of four, the link changing at every A-MPDU, with both outputs
always ready. ``tests/throughput/gen.py`` writes its case into
``tests/cases/throughput/``, and the case list there marks it as generated.
Every output is compared as in the other runs. With ``+max_mpdu``, ``FIGURE
ccmp_max_mpdu_bytes_per_kcycle`` takes the window of the throughput figure,
packets 4 to 21 with two lanes, which leaves out the fill and the drain. The
sign-off goal of both designs asks for 1,067 at least, the three links' peak
of 3,200 bytes per 1,000 cycles shared by three.

``+min_landing_mpdus=N`` fails the run unless some clean stall had N MPDUs in
flight while the last of them had 2,048 bytes or more accepted. In
``rxsec_s32`` two maximum-length MPDUs are in the lanes while a third lands,
so its run asks for 3. ``rxsec``'s 2,048 words hold one such MPDU (1,434
words) whole, and the second starts in the 614 words left, takes the other
lane and then waits word by word for the first's free, so its run asks
for 2.

==================================================  ============  ============  ==========
Figure (Verilator, run mutants-r13-01)              ``rxsec``     ``rxsec``     rxsec_s32
                                                    1.2           1.3
==================================================  ============  ============  ==========
``ccmp_max_mpdu_bytes_per_kcycle``                  795           1,387         1,591
Longest receive stall, cycles (all clean)           12,907        12,293        11,459
Longest clean stall without a cause, cycles         3             3             3
MPDUs in flight in a stall, last landing            0             2             3
==================================================  ============  ============  ==========

The release 1.2 column is run maxmpdu-01's, from the same case outside the
sign-off bench and with the stall cause check of that time. Release 1.2 starts
an MPDU only with its whole worst case free, so the second MPDU never lands
beside the first. The longest stalls of release 1.3 stay below the bound of
24,000 cycles.

Timing figures
~~~~~~~~~~~~~~

Each run also measures three figures of the interface specification (Timing)
and fails when one of them is broken. It also checks the causes of every
clean receive stall (see Stall causes).

* Receive stalls. ``FIGURE rx_stall_cycles`` is the longest run of cycles with
  ``rx_tvalid`` high and ``rx_tready`` low. ``FIGURE rx_stall_clean_cycles``
  counts only stalls in which both outputs were ready in every cycle and no key
  install may hold the parser, and such a stall must end within 24,000
  cycles, the bound of both designs since release 1.3 (the derivative's
  was 20,000 before). The bench cannot see an install end, so an ``INSTALL`` write opens a
  window that closes at the end of the first stall of 16 cycles or more after
  its acknowledge.
* Plaintext rate. An MPDU that is not decrypted (``pt_tuser[6]`` low), whose
  first plaintext beat leaves at least 32 cycles after the last accepted
  receive beat, with no receive beat accepted until its last plaintext beat,
  is whole in staging. Its beats must then leave in consecutive cycles while
  ``pt_tready`` is high. Only its last beat may wait, for the completion of
  the MPDU before it (``FIGURE drain_last_beat_wait``).
* CCMP-128 tail. ``tb/rxsec_lane_tail_monitor.sv`` is bound into every lane
  and times each job from the cycle in which the bank's output register holds
  the last payload block's second word (the lane's ``st_rvalid`` with that
  word) to ``done``. These are the specification's two points (CCMP-128
  tail), matched cycle by cycle in run tail-01. The monitor classes each
  CCMP-128 job by the specification's contention. A job whose received MIC's
  first word was not yet before ``wr_ptr`` at the start is counted apart as a
  late MIC, with no limit. Of the others, a job with no key copy write from
  two cycles before the lane sent the read of the last block's first word
  until three cycles before ``done`` must take at most 23 cycles, and a job
  with such writes at most 23 cycles and one per write. GCMP-256 jobs are
  counted apart again. ``+tail_limit=N`` replaces the 23 cycles, and
  ``+tail_jobs`` prints a line for every job. At the end of the run the
  monitors print the run's CCMP-128 job counts in one line (``FIGURE
  lane_tail run``): jobs issued with a payload, jobs timed (without
  contention and with key copy writes), late MIC, cut by a core reset, ended
  without the start seen, and still open. A run that issues CCMP-128 jobs and
  times none fails, and ``+tail_expect=N`` makes a run fail that times fewer
  than N. The monitor names a module inside the block, which the sign-off's
  bench may not do, so ``tests/run_bench.sh`` compiles it beside the
  testbench and the sign-off's runs go without it.

Until run tail-01 the monitor counted only key copy writes from the start on
and called a job contended when its MIC landed more than 4 cycles after the
start. A job of the 30% gaps trial (runs mutants-seed3-03 and tail-01) then
took 25 cycles with two key copy writes just before the start and failed as
uncontended. With the exact classes, ``mld``'s one contended job of that
monitor is a job without contention of 23 cycles, and the other seven are key
copy write jobs.

The figures below are from ``tests/run_bench.sh`` (both simulators) on the RTL
of commit e2b66ed with the monitor of run tail-01, with the 12 runs and the
scenarios added for the mutant draws up to that of the derivative (run
mutants-s32-01), all of which passed in both simulators. The stall and
plaintext figures are those of commit 11dc339 unchanged. The table gives the
Verilator figures. The last two columns give the jobs with key copy writes and
the GCMP-256 jobs, each with the longest of them, since the monitor reports
only the longest per lane.

==============  =======  ========  =========  ===========  ==========  ==========
Run             Longest  Longest   Judged     CCMP-128     CCMP-128    GCMP-256
                stall    clean     plaintext  jobs at 23   jobs with   jobs,
                         stall     beats      cycles       key writes  longest
==============  =======  ========  =========  ===========  ==========  ==========
``workload``    1,555    1,555     0          40           0           0
``vectors_r8``  1,492    145       0          11           0           2, 22
``mixed``       1,384    4         31         46           1, 25       22, 31
``r4``          260      37        0          1,641        5, 27       0
``r5``          1,703    1,703     1,392      71           1, 25       48, 22
``r6``          1,447    1,447     2,044      10           0           0
``r7``          1,893    180       10         61           0           0
``order``       4        0         0          9            0           1, 22
``resets``      322      15        275        189          0           113, 22
``m3_windows``  932      4         11         55           0           27, 31
``interleave``  1,381    14        301        21           0           21, 31
``mld``         1,510    7         0          54           0           40, 31
==============  =======  ========  =========  ===========  ==========  ==========

The four-state simulator gave the same figures in every run without random
gaps or back-pressure and in ``order``. In the others it differs as follows,
with the same tail figures and the same job totals.

==============  =============  ================================================
Run             Longest stall  Other differences
                and clean
                stall
==============  =============  ================================================
``mixed``       1,395 and 5
``r4``          260 and 35
``resets``      322 and 15     274 judged beats instead of 275
``m3_windows``  946 and 7
``interleave``  1,385 and 7
``mld``         1,506 and 10   The 54 CCMP-128 jobs fall 25 and 29 on lanes 0
                               and 1 (36 and 18 in Verilator), and the 40
                               GCMP-256 jobs 20 and 20 (22 and 18)
==============  =============  ================================================

In both simulators every one of the 2,208 CCMP-128 jobs without contention
took exactly 23 cycles. No job had a late MIC. The seven jobs with key copy
writes took 25 to 27 cycles with two to four writes, never more than one
cycle per write. The 274 GCMP-256 jobs took at most 31 cycles, which the
specification does not bound. The judged plaintext beats belong to 108 MPDUs, 50 of them in ``resets``,
where a reset may cut one. None of them missed a cycle, and no last beat waited. Most are in
``r5`` and in the 1,432- and 608-word MPDUs of ``r6``, and no run judges a
decrypted MPDU. None of these runs comes near the stall limit, since none
streams long MPDUs back to back at full rate. ``maxmpdu`` (see Throughput)
does, and stays at 12,293 cycles on ``rxsec`` 1.3. ``vectors_r8`` and ``r7`` have no random
back-pressure, and their longest stalls fall in key installs (in ``r7`` with
``desc_ready`` held by ``+install_hold``).

Run tail-02 repeated the 12 runs in both simulators on the RTL of commit
c8d03d3, with the window ending three cycles before ``done`` and the job
counts. Every figure above came out the same, and so did the classes: the
seven jobs with key copy writes each took exactly 23 cycles and one per write
in the window. Of the 2,325 CCMP-128 jobs issued with a payload, 2,215 were
timed and the other 110, all in ``resets``, were cut by a core reset.

On the RTL of release 1.1, where ``errors`` was a run of its own, an earlier
monitor, which did not count a key copy write in the cycle of the start, gave
the same figures in Verilator for every run but ``mixed`` and ``mld`` (which
fails there). ``mixed`` gave 394, 4 and 0, with 34 CCMP-128 jobs at 23 cycles,
and ``errors`` 1,547, 16 and 31, with 12 jobs at 23 cycles and one contended
job of 25.

Each check was seen to fail on a bad input, in Verilator on the RTL of release
1.1. A lane with one more register before its verdict fails ``workload`` at its
first CCMP-128 job (24 cycles). A drain that skips every sixteenth cycle fails
``r5`` with one cycle without a beat inside a whole MPDU. A stall limit of
1,000 cycles fails ``workload`` at a clean stall of 1,001 cycles. The tail
monitor with the exact classes of run tail-01 fails ``tail_sweep`` with
``+tail_limit=22``, which ``tests/lane_tail/sweep.sh`` runs every time. The
same script checks the job counts on two bad inputs (run tail-02).
``tail_sweep`` with ``+tail_expect=25`` fails with 24 jobs timed, and
``tail_late_mic``, whose eight CCMP-128 MPDUs each pause the stream for 200
cycles before the first word of their MIC, fails because it times none.

On the RTL of release 1.3, with ``vectors_r8`` played after ``r5``, every
run of ``rxsec`` gives exactly the figures of both tables in both simulators
(run mutants-r13-01). ``maxmpdu`` is in Throughput.

Stall causes
~~~~~~~~~~~~

Every run also checks that each clean receive stall shows one of the causes
that the interface specification lists (Timing), as far as the ports show
them. The bench walks the A-MPDU delimiters of the accepted beats with the
scanner's rules and keeps each MPDU from its delimiter to its descriptor. A
packet's end and the lost-data flag cut the open MPDU, and the delimiter search
then starts again, as the specification says. The drain frees regions in
arrival order and before their descriptors leave, so the MPDUs that the bench
keeps always include every one that the block still holds. An MPDU of L bytes
counts as 2 x (ceil((L - 12) / 16) + 2) staging words, which no layout exceeds
(1,436 for 11,454 bytes), and the MPDU being landed counts as its accepted
bytes in words plus 4.

A stall cycle has a cause in sight when one of these holds:

* The MPDUs ahead of the next one leave less room than the next MPDU's start
  needs (the smaller of its full size and 256 words), or fewer than 2 words
  beside the MPDU being landed.
* The MPDUs ahead of the next one hold 16 tags.
* An MPDU that may still wait for its allocation may be decrypted, and lanes
  plus one protected MPDUs are ahead of it. The parser writes at most 32
  bytes of an MPDU before it allocates it, and the receive path from the port
  to the writer holds at most 12 words (two input beats, the decode stage, a
  half word, four scanner records and four queued beats), so only an MPDU whose
  first byte was accepted within the last 128 bytes can still be waiting. That
  MPDU may lie ahead of the stalled beat, inside the receive path.
* A cut MPDU may still be filled with zero words. Its fill counts down from its
  words at their largest, less the words accepted of it and plus the 12 words
  of the receive path, by one word a cycle, and stands still while staging has
  no room.

Stalls are not judged from an ``INSTALL`` write to the end of the install's
window (see Timing figures), since the bench cannot see which MPDUs an install
holds. A run of more than 9 judged cycles without a cause in sight fails. The
9 cycles are the lag that the interface specification gives after a cause
ends: 4 cycles after a tag is freed, one more for a receive beat that holds two
records, and one for each word written without taking a beat, of which an
MPDU's end has at most four (the last payload bytes, their padding, the MIC
and its padding). The bench sees a free only when the descriptor leaves, some
cycles after the drain's free, so part of that lag is already behind it. The
specification names the decoding of a header ahead of the stalled MPDU as a
cause but gives it no figure, so it must fit in the same 9 cycles, as must the
cycle in which a free lane takes a waiting job and the wait for an MPDU's FCS
result.

Each run prints ``FIGURE rx_stall_judged_cycles`` (clean stall cycles judged),
``rx_stall_unexplained_cycles`` (the longest run without a cause in sight),
``rx_stall_fill_cycles`` (cycles in which only a zero fill was in sight) and
``rx_cut_mpdus``. Their values in Verilator on the RTL of release 1.3 (run
mutants-r13-01) are in the table. The four-state simulator gave the same or
smaller runs without a cause, and the same fill cycles.

==============  ================  ============  ======  ===========  ============
Run             Judged cycles     Longest run   Fill    Cut MPDUs    Longest run,
                (rxsec)           without a     cycles               rxsec_s32
                                  cause
==============  ================  ============  ======  ===========  ============
``workload``    29,540            3             0       0            3
``r5`` and      6,364             3             0       0            3
``vectors_r8``
``mixed``       2,531             0             0       2            0
``r4``          45,074            1             0       0            2
``r6``          3,726             3             91      2            3
``r7``          2,423             4             0       0            4
``order``       0                 0             0       0            0
``resets``      2,992             3             0       0            3
``m3_windows``  5,830             2             0       0            2
``interleave``  4,703             1             0       1            2
``mld``         8,799             2             0       0            3
``maxmpdu``     161,665           3             0       0            3
==============  ================  ============  ======  ===========  ============

The same check in Verilator over ``mixed``, ``r4``, ``order``, ``m3_windows``,
``interleave``, ``mld`` and ``r6`` with seeds 1 to 3, gaps of 0, 10 and 30%
and back-pressure of 0, 20 and 50%, and ``resets`` with those seeds and
back-pressures (198 runs a design), and over the throughput cases with 0 and
20% back-pressure (24 runs a design), never found a run without a cause longer
than 3 cycles. Seven runs of ``mixed`` on ``rxsec`` and three on
``rxsec_s32``, with 30% gaps or 50% back-pressure, stopped earlier at the tail
monitor as it stood before run tail-02. With the monitor of tail-02, which
counts key copy writes from two cycles before the lane's last read, all 27
runs of ``mixed`` pass on both designs, and on ``rxsec`` so do 27 more with
20, 40 and 50% gaps. The job of 24 or 25 cycles in them now counts as one
with key writes.

The check still cannot see everything:

* It judges only clean stalls. Under back-pressure most stall cycles have an
  output not ready, and ``order`` has no clean stall at all.
* It does not judge stalls while an install may hold the parser, which takes
  out most of ``r7``'s stall cycles and those around the installs of ``r4``,
  ``vectors_r8``, ``m3_windows`` and ``mld``.
* Header decoding, the cycle in which a lane takes a job and the wait for an
  FCS result have no figure in the specification and are covered only by the
  9 cycles.
* A descriptor that the walk has no MPDU for would stop the check and fail
  the run. None came in any run.

Before release 1.3 the check ran only in ``maxmpdu``. ``mixed`` failed it
because the walk stopped at the first lost-data flag, ``r6`` failed it with a
clean stall of 88 cycles while the parser filled a cut MPDU with zero words,
and ``interleave`` showed two stretches of about 450 and 600 cycles of stalls
without a cause, in clean runs of up to 25 cycles. A probe on the parser found
that in those stretches the parser held a job for a lane while both lanes were
busy, and the MPDU that it could not allocate was a short protected one inside
the receive path, ahead of the stalled beat, while the check had looked only at
the stalled MPDU. With the lane rule above, the longest run without a cause in
``interleave`` is 1 cycle.

``tests/stall_causes/bad_inputs.sh BUILD_DIR`` builds the testbench in
Verilator on a copy of ``rtl/`` with three faults in the parser, each switched
on by a plusarg of its own, and passes only if the copy passes ``maxmpdu``,
``r6`` and ``interleave`` with no fault and each fault fails its run with a
stall that shows no cause. ``tests/own_checks_fail.sh`` runs it.

==============================================  ==============  ==========================================
Fault                                           Run             Fails at
==============================================  ==============  ==========================================
Room for the next word judged with 300 words    ``maxmpdu``     cycle 2,608, 10 cycles without a cause, 2
held back                                                       MPDUs in flight
Zero fill of a cut MPDU at half rate            ``r6``          cycle 1,002, 10 cycles without a cause
Every MPDU waits while a job waits for a lane   ``interleave``  cycle 10,639, 10 cycles without a cause, 7
                                                                MPDUs in flight
==============================================  ==============  ==========================================

Reset run
~~~~~~~~~

The reset run drives both resets itself and keeps its own expectations where
timing decides. It plays three small cases: ``resets`` (a key install and
eight MPDUs), ``resets_window`` (a session write and one unprotected frame
that moves the window by one) and ``resets_nokey`` (CCMP frames with a valid
key map entry but no install). After a core reset the descriptors' arrival
numbers start again from 0. After a register reset alone they go on, and the
bench adds the count so far.

At its end the reset run also plays ``resets_sweep_ccmp`` and
``resets_sweep_gcmp``. Each installs a key and sends two short MPDUs (24
payload bytes), the second after a Q record. Both outputs are held ready
during the sweep, so that every play keeps the timing of the first. A first
play without a reset measures the span from the first beat of the second MPDU
to its descriptor (132 cycles for CCMP-128 and 91 for GCMP-256 on the RTL of
release 1.2), and the sweep then resets the core once in each cycle of that
span and in the cycle after it.

Two cases then reset the core while block-ack sessions hold MPDUs. In
``resets_held`` session 0 holds three MPDUs behind a missing SN when ``rst_n``
falls, and ``resets_window`` must then find the session's window empty. ``resets_sweep_held`` starts all four sessions on one context, sends
each an MPDU at WinStart (released at once), and after a Q record two MPDUs
per session behind a missing SN and then the missing ones. Its sweep covers
150 cycles (152 resets), in which every session holds and releases MPDUs. A
held count left nonzero by a reset makes the next play's session start walk
the window without end, so the MPDUs ahead of the Q record never come out.

Two more cases end the run. ``resets_cut`` is one 64-beat packet whose
unprotected MPDU carries a whole subframe in its payload, at byte 128 of the
packet. It is played whole once, then again with ``rst_n`` after its first 8
beats, and after the reset ``resets_cut_rest`` sends the other 56 beats as
they are. The block must take them as a packet of its own and give the
subframe's MPDU (interface specification, Resets).

``resets_bar`` starts session 0 at WinStart 100, sends SN 100 and writes
``BAR0`` = 110 behind it. ``resets_bar_after`` has the write ahead of SN 100,
and both then send SN 110. The run plays ``resets_bar`` 100 times with the
write taken out of the stream's order. It is requested 40 cycles into each
play, and the beats of SN 100 start 0 to 99 cycles in. Each descriptor must
match one of the two cases, and all that tell them apart the same one. SN 100
must come first where its first plaintext beat was accepted before the
write's ``reg_req`` rose, and the move where its first byte was accepted after
``reg_ack`` rose (interface specification, Details). The run fails if no play
reaches one of these two bounds. The ``SESSION`` write at the start of each
play restarts the window, so the plays need no reset between them.

While the core is in reset, from 10 core cycles after ``rst_n`` falls to 2
cycles after it rises, ``rx_tready``, ``pt_tvalid`` and ``desc_valid`` must
be low. An acknowledge already on its way may still come at the first three
``reg_clk`` edges after ``rst_n`` falls (the synchronized core reset blocks
``reg_ack`` before its distribution register), and at the first four after
``reg_rst_n`` falls. A later one before the reset ends fails the run. A first
access after a reset starts in the first ``reg_clk`` cycle after the release,
unless an access acknowledged just before the release has not yet seen
``reg_req`` sampled low.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Step
     - Expected
   * - ``resets`` with no reset
     - Exact plaintext and descriptors
   * - ``rst_n`` alone, 20 ns, in traffic, then a read in the first
       ``reg_clk`` cycle
     - The outputs before the reset are a prefix of the case.
       ``HOLE_TIMEOUT``, ``STATUS``, ``KEYMAP0``, ``SESSION0``, ``CNT_MPDU``
       and ``CONTEXT0`` read 0.
   * - ``reg_rst_n`` alone after an odd number of accesses, the last a
       session write that a frame has since moved on
     - ``SESSION0`` read in the first cycle after the release shows the moved
       WinStart. A replayed write would put it back.
   * - ``resets_nokey`` after the core reset
     - ``no_key`` on every frame, since the context must be installed again
   * - ``reg_rst_n`` alone, 20 ns, in traffic, with reads going on beside it
     - The case completes exactly. ``HOLE_TIMEOUT`` keeps its value. The cut
       read gets no ``reg_ack``.
   * - Each reset alone in each of the 8 ``reg_clk`` cycles of a
       ``HOLE_TIMEOUT`` write (0.5 ns and 4.5 ns after the edge), after an
       even and after an odd number of accesses
     - ``rst_n``: an access still waiting at the release is acknowledged
       after the core leaves reset and is done on the reset registers.
       Otherwise the register reads 0. ``reg_rst_n``: no ``reg_ack`` for the
       cut write. The register holds the new value if the write was
       acknowledged before the cut, else the old or the new value.
   * - The false acknowledge: ``rst_n`` falls after an odd (and an even)
       number of accesses, the last a ``KEYMAP5`` write, and a write starts
       in the next ``reg_clk`` cycle (20 ns and 100 ns resets)
     - No ``reg_ack`` before ``rst_n`` rises, then one. ``HOLE_TIMEOUT``
       holds the new value and ``KEYMAP5`` reads 0, so the write happened
       once and the last access was not replayed.
   * - Both resets together, 20 ns from a random instant in traffic
     - Reset values, then ``resets`` exact
   * - ``rst_n`` alone, 20 ns, once in each cycle from the first beat of the
       second MPDU to the cycle after its descriptor, for a CCMP-128 MPDU
       (134 resets) and a GCMP-256 MPDU (93), each followed by a play of the
       case from its key install
     - The outputs before each reset are a prefix of the case. Each play after
       a reset gives its first MPDU exactly, and the last play runs to the end
   * - ``rst_n`` alone, 20 ns, while session 0 holds three MPDUs
     - Reset values, then ``resets_window`` exact
   * - ``rst_n`` alone, 20 ns, once in each cycle in which the four sessions
       of ``resets_sweep_held`` hold and release MPDUs (152 resets)
     - As for the other sweeps. Every play after a reset starts the four
       sessions and releases their first MPDUs
   * - ``rst_n`` alone for 60 ns. A ``HOLE_TIMEOUT`` write starts in it and
       is abandoned one cycle later, and a ``KEYMAP5`` read is requested in
       the cycle after that
     - Only the read is acknowledged, after ``rst_n`` rises, and it gives 0.
       The abandoned write may or may not be done (the interface
       specification leaves that open), but never at ``KEYMAP5``
   * - No reset. A ``HOLE_TIMEOUT`` read (value 0xAA0) is abandoned one cycle
       after it starts, and a ``CAPABILITY`` read is requested in the cycle
       after that
     - Only the ``CAPABILITY`` read is acknowledged, with its own value.
       ``HOLE_TIMEOUT`` then reads 0xAA0 and ``KEYMAP5`` 0
   * - ``resets_cut`` whole, then ``rst_n`` after 8 of its 64 beats and the
       other 56 beats after the reset
     - The whole packet gives the outer MPDU alone. After the reset,
       ``resets_cut_rest`` exact: the MPDU of the subframe, with ``good``
   * - A ``BAR0`` write in 100 positions around the arrival of SN 100
     - Each play gives the outputs of ``resets_bar`` or of
       ``resets_bar_after``, within the interface's bounds, and plays reach
       both bounds

Lane tail
~~~~~~~~~

``tests/lane_tail/run.sh`` builds ``rxsec_lane`` alone with
``tests/lane_tail/rxsec_lane_tail_tb.sv``. The bench writes the round keys of
context 2 through the key port, loads each MPDU's ciphertext and MIC into a
staging model that takes each request into a queue register, grants it there
at once, returns the grant from a register one cycle later and the read data
one cycle after that from an output register, as the staging buffer does
without contention, and issues five CCMP-128 jobs from ``tests/cases/lane_tail.lane``
(1,500, 20, 100, 1,500 and 17 payload bytes, the third and fourth with a bad
MIC, one wrapping past word 2,047). It checks ``busy``, ``done_tag``,
``done_mic_ok``, the plaintext written back in place and the final
``wb_ptr``. The tail of a job runs from the cycle in which the output
register holds the second word of the last payload block to the cycle of
``done``. The script prints ``FIGURE ccmp_tail_cycles`` (the largest tail)
and fails above 25 cycles.

The case then runs 181 jobs of one 16-byte block. The first has no key copy
write and sets the reference. Each of the next 32 has one write (``W``
record) placed from five cycles before the lane sends the read of the block's
first word to 26 cycles after it. ``FIGURE ccmp_tail_key_write_cycles`` gives
the first and last offsets that added a cycle (runs tail-01 and tail-02: -2
and 24). The last 148 have a burst of one to four writes in consecutive cycles
(``B`` record), the last write from 12 cycles before the reference job's start
to 24 after it, so the bursts cross both ends of the window.
``FIGURE ccmp_tail_key_write_bursts`` gives their tails. Every job with
writes must take exactly 23 cycles and one per write in the specification's
window (CCMP-128 tail), taken on the job's own request and ``done``. The
bench fails a job above that, and also one below it, since a write counted in
the window that adds nothing means that the window is wider than the lane's
stalls. ``+key_write_lead=N`` and ``+key_window_end=N`` move the window's
ends from 2 cycles before the request and 3 before ``done``. The script runs
the bench four more times with each end one cycle later or two earlier
(``+key_write_lead=1`` and ``4``, ``+key_window_end=2`` and ``5``), and each
run must fail. A lead of 3 or an end of 4 gives the same counts, because no
write can land three cycles before the request or three before ``done``: such
a write delays the request or ``done`` by a cycle.

The script then runs ``tests/lane_tail/sweep.sh``, which builds the top-level
testbench in Verilator with the tail monitor and a cycle trace
(``tests/lane_tail/rxsec_tail_trace.sv``). Its cases, ``tail_sweep`` and
``tail_gaps``, hold 48 MPDUs on three links, six for each cipher and each
payload of one to four blocks, full and partial. ``tail_sweep`` waits 600
cycles after its two key installs, and ``tail_gaps`` does not, so its first
jobs meet key copy writes. The script plays ``tail_gaps`` with ``+gaps=30
+seed=3`` (the 30% gaps trial), then both cases with receive gaps of 0 to 50%
in steps of 10, three seeds each, and prints the tails by gap setting, cipher
and block count, and the job counts of all its runs. Each of these runs must
time all 24 CCMP-128 jobs (``+tail_expect=24``). Three runs must then stop at
the monitor: ``tail_sweep`` with ``+tail_limit=22``, ``tail_sweep`` with
``+tail_expect=25``, and ``tail_late_mic``, in which no job has its MIC in
staging at the start. The script fails if one of them passes or fails for
another reason. Given plusargs, the script makes one run with them instead,
and ``+tail_trace=N`` prints the Nth job of lane ``+tail_trace_lane=L`` cycle
by cycle, with its staging port. Runs tail-01 and tail-02 give the results.

Clock gating
~~~~~~~~~~~~

A clock gate that never closes changes no output, so the top-level testbench
cannot tell it from one that works. ``tb/rxsec_gating_tb.sv`` (module
``rxsec_gating_tb``) instantiates ``rxsec`` as ``dut``, plays a case of the
top-level testbench with both outputs ready (H records still hold
``pt_tready``), and watches the lane and staging bank clocks. It counts the
outputs but does not compare them, since the top-level testbench does that
for the same cases. Sign-off runs it as an extra bench (``[[extra_bench]]`` in
``signoff/rxsec.toml``) in its coverage and mutant checks, with
``+test=vectors_r8`` and ``+test=interleave``.

The bench names nothing inside ``dut``, because the mutant check builds every
bench on the RTL as Yosys reads it, flattened. There ``g_lane[1].u_lane`` is no
longer a scope, and only kit cells and macros remain instances, under flat
names such as ``g_lane[1].u_lane.u_clock_gate.u_icg``. Every clock gate of the
design is an ``rxsec_clock_gate``, which holds the kit cell
``ICGx2_ASAP7_75t_R`` as ``u_icg``, so the bench binds a probe module,
``rxsec_gate_probe``, into that cell. Each probe reads its own instance path
with ``%m`` and watches its gate only if the path holds the names in the table
below. The path reads the same in both builds, for example
``rxsec_gating_tb.dut.u_staging.g_bank[3].u_clock_gate.u_icg.u_gate_probe``.
The probes in the other gates do nothing. Probes and bench share their
counters and the checking and tail flags through the package
``rxsec_gating_pkg``.

==============  ====================================  ==========================
Gated clock     Probe path holds                      Gate enable (``ENA``)
==============  ====================================  ==========================
Lane i          ``g_lane[i]`` and                     ``rst | rst_q | busy |
                ``u_lane.u_clock_gate``               done | issue_valid |
                                                      key_we`` of the lane
Staging bank k  ``u_staging.g_bank[k]`` and           the bank's SRAM access
                ``u_clock_gate``                      (its ``ce``)
==============  ====================================  ==========================

The cell's latch holds ``ENA`` from before a rising edge of ``clk``, and the
gate passes that edge when it was high. A probe samples ``ENA`` at every
rising edge, counts the rising edges of the gated clock, and compares the two
at the next falling edge. Reset keeps the lane clocks running, so checking
starts 20 cycles after the resets are released. From then on, a gated edge in
a cycle whose ``ENA`` was low fails the run. After the case the bench idles
for 500 cycles, in which no watched clock may run. At the end the bench fails
unless each of the two lanes and eight banks has exactly one probe, its clock
ran, and it had an idle stretch of at least 16 cycles between two enabled
ones. A gate that the probes no longer find, or a probe on a dead net, cannot
pass.

The figures below are from both runs on the RTL in Verilator. The
flattened build, made from the files of a mutant check run with no mutant
selected, and the four-state simulator gave the same figures.

==============  ==========================  ==========================
Run             Lanes 0 and 1: enabled      Banks 0 to 7: longest gap
                stretches, longest gap
==============  ==========================  ==========================
``vectors_r8``  51 and 65, 1,664 and        1,544 to 1,563 cycles
                1,003 cycles
``interleave``  80 and 85, 637 cycles each  46 to 48 cycles
==============  ==========================  ==========================

No watched clock ran in an idle cycle. The runs take 0.1 s and 0.4 s in
Verilator.

``tests/gating/mutants.sh BUILD_DIR`` builds the bench in Verilator on a copy
of ``rtl/`` and on two copies with one change each, runs both tests on each,
and passes only if the bench passes on the RTL and fails on both changes with
the broken clock named. With the test enable of lane 1's ``u_clock_gate`` tied
high, both runs fail at cycle 88, the first checked cycle (lane 1 clock ran in
a cycle with its gate enable low). With the test enable of staging bank 3's
gate tied high, both fail at the same cycle.

Running
~~~~~~~

``tests/gen_cases.py`` writes the case files of both benches from the model.
``tests/run_bench.sh`` builds the testbench in Verilator and in the
four-state simulator and runs every entry of ``bench.plusargs`` in each, one
line per run, and fails if any run fails. ``tests/run_bench.sh verilator``
runs Verilator only. The clock gating bench builds from the same sources with
``tb/rxsec_gating_tb.sv`` in place of the testbench and top
``rxsec_gating_tb``, and takes the same ``+test`` option.

On the RTL of release 1.2 ``tests/run_bench.sh`` took 143 s, about 110 s of
it for the Verilator build. The 12 runs took 9.6 s together in Verilator (3.6 s
in ``resets``) and 14.0 s in the four-state simulator. With the scenarios of
the third mutant draw the Verilator runs took 9.9 s (3.9 s in ``resets``) and
the four-state runs 48 s, measured while a sign-off run shared the machine.
The two cases that end the reset run take ``resets`` from 243 us to 286 us of
simulated time, and from 3.3 s to about 4 s in Verilator (run resets-r13-01).

Unit benches
~~~~~~~~~~~~

``tests/unit/run.sh`` builds each unit bench in Verilator and runs it there
and in the four-state simulator, 20 runs in each.

=====================  ========================================================
Bench                  Checks
=====================  ========================================================
``tb_frontend``        Scanner, parser and staging against the cases of
                       ``tests/unit/frontend/gen_frontend_cases.py``: each
                       MPDU's table entry, lane job and staging words. Cases
                       ``mixed`` (also with 30% gaps), ``truncate``, ``hold``,
                       ``stream_plain``, ``stream_qos``, ``header_cut``,
                       ``error_flag``, ``frame_type`` and ``key_state``
``tb_staging``         Staging grants against the priority rules and reads
                       against a reference copy, in three loads
``tb`` (lane)          Lane jobs with a behavioural staging port and key writes
``drain_tb``           The drain on random MPDUs, and its beat rate in a stream
``reorder_tb``         Reorder and replay check against a reference of the
                       window and replay rules, directed scenarios and random
                       rounds
``tb_key_schedule``    Round keys and the GHASH subkey
``tb_regs``            Register map, key install and the register port
                       crossing under resets, also with a synchronizer model
                       that takes a change a cycle late at random
=====================  ========================================================

The parser takes an unprotected frame's key state at its allocation
(interface specification, Details). Its ``session_candidate`` is set only
where entry {link, 0, 0} is valid and names a context that is neither
installed nor held in the allocation cycle. The front-end generator gives the
flag from the entry and the installed contexts, and the bench clears it where
a hold of the frame's context stood in the allocation cycle, which it takes
as the cycle before the frame's tag turns valid. ``key_state`` maps
{link, 0, 0} to installed context 1 on link 0, keyless context 3 on link 1, a
not valid entry on link 2 and keyless context 4 on link 3. It sends 24 frames
on link 3, each with a hold of context 4 for three cycles that starts 0 to 23
cycles after the frame's first beat is accepted (an H record of the stimulus),
and fails unless some hold started in an allocation cycle, some in the cycle
after one, some ended in one and some in the cycle before one. A last hold of
300 cycles lets the frames of other contexts through. On the parser of
release 2.1, which set the flag from the entry alone, ``key_state`` fails at
MPDU 0 (the flag set on installed context 1) and ``mixed`` at MPDU 9. With the
hold taken a cycle late from a register, or a cycle early at the parser's
decision, ``key_state`` fails at MPDU 25, and with every hold placed after the
allocations the edge check fails.

The reorder stage no longer reads the key state, so its bench matches an
unprotected completion on the candidate flag alone. Its stimulus sets the flag
as the parser would, from the contexts that it counts as keyed (all but 2 and
5). An unprotected frame of a keyed session context leaves outside the window,
and so does one allocated during an install of context 4. SN 201 of a session
on context 5, allocated ahead of the context's first install and completed
while the install's flush waits, must be released in session, with WinStart at
204 after SN 202 and 203 under the new key. The random rounds send some
unprotected frames with a session's TID and context. Given the bench's key
state, the reorder of release 2.1, which read it at completion, fails that case
at descriptor 209 (SN 201 without ``in_session``), and a reorder that ignores
the flag of unprotected frames fails at the window scenario's unprotected
frame.

Test plan
---------

The runs of ``design.json``, in order. Review findings R4 to R9 and M6.8 and
M6.9 are those of the design review, M1 to M3 those of the protocol models.

The sign-off's bench takes twelve runs at most. Release 1.2 adds ``mld``, so
the ``errors`` scenario, a run of its own among the 12 runs of release 1.1, is
now played at the end of ``mixed``, after ``mixed`` has ended its sessions.
Its records are part of the ``mixed`` case files, and it now meets the 20%
gaps and 30% back-pressure of ``mixed`` instead of its own 5%
back-pressure. Release 1.3 adds ``maxmpdu``, so ``vectors_r8`` is played at
the end of ``r5``, as in the derivative's bench (see Derivative rxsec_s32).
The ``requests`` case follows ``vectors_r8`` in the same run, again after both
resets. That run has no gaps and no back-pressure, which the hole timer
scenarios of ``requests`` need, because they place a timeout against a held
output to within a few hundred cycles.

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - Run
     - Checks
     - Covers
   * - ``test=workload``
     - 40 CCMP-128 MPDUs of 1,500 payload bytes at full rate on three links,
       exact outputs, ``FIGURE ccmp_bytes_per_kcycle`` and ``FIGURE lanes``
     - R1, throughput limit, power activity
   * - ``test=r5 +then=vectors_r8,requests``
     - FCS errors in the FCS, PN, SN and payload of 100- and 1,500-byte session
       MPDUs, in group frames and by the receive error flag, each followed by
       its good retry, which must pass. Last, 48 trials in which a GCMP
       MPDU's MIC read waits in lane 0's request queue behind a drain access
       while the lane's write-back arrives. Then both resets and
       ``vectors_r8``: the CCMP-128 test vector of IEEE Std 802.11-2020, J.6.4
       and the GCMP-256 vector of IEEE P802.11ac, M.11.1, each once good and
       once as a replay, then the ``r8`` scenario on its own key map entries
       and contexts: group key install with a starting PN of 1,000 while a
       replayed broadcast frame with PN 500 waits at the parser, then PNs
       1,001, 1,000 and 1,002. Then both resets and ``requests`` (see the
       table below)
     - R5, the lane request queue, bit-exact results, R8, the order of host
       requests, session membership, cut and flagged MPDUs, header fields on
       the FCS
   * - ``test=mixed +gaps=20 +bp=30``
     - Both ciphers, pairwise and group keys on three links, two sessions (one
       wrapping past SN 4,095), every MAC header shape, unprotected management
       and control frames, padding delimiters, input gaps and back-pressure on
       both outputs. Then the ``errors`` scenario: MIC errors in both ciphers,
       no key (entry not valid, context not installed), Extended IV clear, a
       protected management frame, the receive error flag on a first, middle
       and last beat, the lost-data flag in an MPDU and in a delimiter
     - normal operation, error statuses
   * - ``test=r4 +bp=10``
     - 127 MPDUs held behind a hole, then released as 128 in a row on one class
       while a CCMP-128 install writes counters. 127 more flushed by a block-
       ack request during a GCMP-256 install. The counter and the new contexts
       afterwards. Then four sessions of one context, two in each reorder
       SRAM, hold SN 1 to 80 behind holes at 0 and 40, SN 0 releases 1 to 39,
       and an install of the context waits on the 160 held descriptors and 8
       more in arrival order. Then every context is installed, takes a frame
       and is installed again, and the same PN is good after the second install.
       Last, twice over, four sessions of context 14 hold 127 MPDUs each behind
       a hole, every second one carrying the PN of the one before it, and
       release 512 in a row while context 15 is installed 12 times, at
       differing intervals. Every second released MPDU must be a replay
     - R4, outstanding counts past 128 and of every context, starting PN
       writes between replay checks
   * - ``test=r6 +gaps=5``
     - ``rx_tlast`` 800 bytes into a 1,546-byte MPDU (alone and behind
       another), delimiter lengths 1 to 13 and 11,455 to 16,383, padding
       delimiters, a 24-byte BlockAckReq, a 30-byte QoS Null, 14-byte Acks,
       protected frames too short to decrypt, then good traffic. Last, staging
       full to within 4 words while ``pt_tready`` is held (H record): a
       33-byte unprotected MPDU (4 words), ten length-error delimiters, 1,432
       and 608 words of unprotected MPDUs, then a 49-byte CCMP MPDU that needs
       10 words and must wait for the 1,432-word MPDU to leave
     - R6, staging allocation at the full mark
   * - ``test=r7 +install_hold=500``
     - Context 3 session on TID 0 with SN 100 lost and 101 to 120 held, a rekey
       with an old-key MPDU in flight, new-key frames. The three model
       counterexamples (SN 5 then 133, SN 3 then 130, an install with
       ``desc_ready`` held low). An ``INSTALL`` written between the sixth and
       seventh beat of an old-key MPDU whose MAC and CCMP headers are in the
       first six, which must still be decrypted with the old key. Eighteen
       short MPDUs, unprotected, good and bad in turn, while ``desc_ready`` is
       held, and four installs of context 8 each followed by a ``STATUS`` read.
       Last, a protected Action frame whose CCMP header points at the key map
       entry of a context being installed, which the parser must pass while
       the install waits (``STATUS`` still reads 1 once the frame's plaintext
       is out)
     - R7, M1, M2, header timing, the replay check's bypass, install drain,
       install hold of other frames
   * - ``test=order +bp=20``
     - An 11,454-byte MPDU in session 0 before a 100-byte one in session 1, SN
       129 behind a long SN 1 still in its lane, an unprotected frame with the
       session's TID and SN 2,000
     - ordering
   * - ``test=resets +bp=10``
     - The reset run above, with the reset sweeps of a CCMP-128 and a GCMP-256
       MPDU and of four sessions that hold and release MPDUs, two register
       accesses abandoned with the next access already requested, a core
       reset in the middle of a packet, and a ``BAR`` write around the
       arrival of a session MPDU
     - R9, M6.8, M6.9, resets, a core reset in each cycle of a lane's job and
       of the reorder's holds, abandoned accesses, the rest of a packet after
       a core reset, the order of a write and an MPDU
   * - ``test=m3_windows +gaps=10 +bp=20``
     - The ``m3`` scenario, then ``windows``. In ``m3`` a CCMP-128 session and
       a GCMP-256 session (starting at SN 2,000, with PNs that cross 2^32)
       each record three good MPDUs. Block-ack requests and a genuine MPDU
       1,498 ahead take each window round the sequence space. The recorded
       MPDUs then come again, each followed by the genuine MPDUs: one 2,999
       behind WinStart (d = 1,097) while two later MPDUs wait behind a hole,
       one into a free slot and one at WinStart. Every replay must leave at
       once with ``replay``, and every genuine MPDU usable and in sequence,
       with nothing flushed or old. The generator asserts this on the model's
       output. ``windows`` has duplicates, old frames, a window move by a far
       frame, a hole timeout, block-ack requests ahead of and behind the
       window, fragments, group and failed frames outside the session, an
       unprotected session while its context has no key, and a session end.
       Then one MPDU held behind a hole in each of the four sessions with
       ``HOLE_TIMEOUT`` at 1. Last, the four sessions' timeouts fire in one
       cycle, and the missing MPDUs that arrive 400 cycles later must be old
     - M3, reorder rules, every session's hole timer, timeouts taken together
   * - ``test=interleave +gaps=10 +bp=15``
     - The A-MPDUs of the three links, 18 subframes each and a cut one on link
       2, interleaved in 33 packets of one to three subframes, the link
       changing at every packet. Each link has a CCMP-128 and a GCMP-256 key of
       its own (six contexts), payloads from 1 to 3,000 bytes and some
       unprotected frames. Link 1 has a delimiter with a bad CRC, whose MPDU
       stays in that packet. Link 0 has one with a bad signature, and its
       packet ends 12 bytes into the search that follows. Link 2 has a packet
       that ends 37 bytes into a 754-byte GCMP-256 MPDU and a packet of three
       padding delimiters, and the receive error flag is on the last beat of
       one link 0 packet. Exact plaintext and descriptors in arrival order, 53
       MPDUs
     - interleaved receive stream
   * - ``test=mld +gaps=10 +bp=20``
     - An AP MLD and this client on three links, with six link addresses that
       differ from the two MLD addresses. The links' frames are interleaved in
       59 packets of one to three MPDUs as in ``interleave``. A CCMP-128 and a
       GCMP-256 pairwise key (contexts 0 and 1) are installed with
       ``INSTALL[5]`` set and mapped on key IDs 0 and 1 of every link. Each
       link has a group key, and link 2's is also marked, so that only the
       group bit keeps its frames on the link addresses. A legacy AP's
       unmarked key on link 2 (key ID 2) keeps its frames on the received
       addresses. The marked frames cover every combination of To DS and
       From DS, as MSDUs and as A-MSDUs (all but the A-MSDU with neither DS
       bit). In the four-address frames the first octet of Address 4 has bit
       7 set, where a three-address frame has its A-MSDU bit. Session 0
       (CCMP-128, SN 0 to 23) and session 1 (GCMP-256, SN 4,090 round to 5)
       take MPDUs from all three links behind a hole. A held MPDU sent again
       on another link (new link addresses, Retry set, same SN, PN and MIC)
       must be a duplicate, a released one old, and one outside the sessions
       a replay. A frame protected with a wrong AP MLD address and one
       protected with its link addresses get ``mic_error``. New ``OWN_MLD``
       and ``AP_MLD`` values are written in mid-traffic (see Case files),
       then marked frames with the new addresses pass and one with the old
       ones fails. Context 1 is then installed again with ``INSTALL[5]`` clear
       and its frames keep their link addresses. The four registers and
       ``CONTEXT0`` are read at reset, and the registers and ``CONTEXT0`` to
       ``CONTEXT6`` after the traffic. Exact outputs, 98 MPDUs. The generator
       asserts the verdict each frame was built for on the model's output
     - MLD addresses in the AAD and nonce, the MLD registers and marks
   * - ``test=throughput/maxmpdu +max_mpdu +min_landing_mpdus=2``
     - 24 CCMP-128 MPDUs of 11,454 bytes back to back on three links, both
       outputs always ready, exact outputs, ``FIGURE
       ccmp_max_mpdu_bytes_per_kcycle`` (see Throughput), and a clean stall
       with two MPDUs in flight while the second lands
     - throughput goal with maximum-length MPDUs, the stall bound, the early
       start
   * - Clock gating (extra bench), ``test=vectors_r8`` and
       ``test=interleave``
     - Lane and staging bank clocks run only in the cycles their enables
       allow, and none runs in the 500 idle cycles after the case
     - clock gates
   * - Lane tail (own script), and the tail monitor in every run of
       ``tests/run_bench.sh``
     - The CCMP-128 tail of one lane, at most 25 cycles in its own bench and
       exactly 23 cycles and one per key copy write in the window, and the
       23-cycle tail of every CCMP-128 job without contention in the
       top-level runs and in the sweep over receive gaps
     - R3, tail target

``requests`` checks the order of host requests that wait, the session
membership of unprotected frames, the front end's handling of cut and
flagged MPDUs, and the header fields of MPDUs shorter than their MAC header.
Up to the two first-install scenarios, its session MPDUs are CCMP-128 QoS
data of TID 3 on link 1 under context 4 (key ID 2). In each of those request
scenarios an unprotected MPDU outside every session waits on the held
plaintext stream, and the writes follow it without a Q record, so the block
carries them out only when the output opens. The scenario then waits 100
cycles, so that the parser has allocated that MPDU before the first write.
The interface specification gives no bound for the allocation (see Case
files), and the RTL allocates within a few cycles. The timer scenarios write
``HOLE_TIMEOUT`` = 2, so a timer fires 2,048 cycles after its session first
holds an MPDU without a release. Every scenario ends with nothing held, so no
timer runs into the next one. The generator asserts each scenario's outcome
on the model's output.

The two first-install scenarios need no such wait. Their session MPDU itself
waits on the held output, which lets its first beat out before the key writes
and the ``INSTALL`` write, so the bounds of the interface specification
(Details) place it before the install. On the RTL it completes 45 cycles after
the ``INSTALL`` write's ``reg_ack`` rises and 43 cycles before the CCMP-128
install ends, and in the second scenario about 1,900 cycles after the
GCMP-256 install ended. Both then read ``STATUS`` 600 cycles after the MPDU's
descriptor, which rests on the installs taking 115 and 151 cycles on the RTL.
The interface specification gives no bound for an install.

The last column gives the first failed check of each scenario played alone
(``tests/gen_cases.py --alone SCENARIO --directory DIR`` writes such a case).
The scenarios up to the extension frame were played on the RTL of release
2.0, the two first-install scenarios on that of release 2.1, and the short
MPDUs with case files from the model that read header fields past the MPDU
without its FCS.

.. list-table::
   :header-rows: 1
   :widths: 32 33 35

   * - Scenario
     - Expected
     - First failure
   * - Session 1 holds SN 5 and 6 (WinStart 0), then ``BAR1`` = 100 and
       ``BAR1`` = 40, then SN 60
     - SN 5 and 6 flushed, ``SESSION1`` reads WinStart 100, SN 60 old
     - ``SESSION1`` reads WinStart 40
   * - ``SESSION1`` start at WinStart 100 (context 13, no key), an
       unprotected SN 100, a second start at WinStart 500
     - SN 100 in session 1 at once
     - SN 100 without ``in_session``
   * - Session 0 holds SN 102, 103 and 106 (WinStart 100), then ``BAR0`` =
       104, a restart at WinStart 101 and SN 101
     - 102 and 103 flushed by the move, 106 by the restart, SN 101 in
       sequence
     - SN 101 old
   * - SN 201, 202 and 204 held, then ``INSTALL`` of context 4 and ``BAR0``
       = 201
     - All three flushed by the install
     - SN 201 and 202 in sequence
   * - SN 301, 302 and 304 held, then ``BAR0`` = 301 and the session's end
     - SN 301 and 302 in sequence, 304 flushed
     - SN 301 flushed
   * - SN 402 and 403 held, ``INSTALL`` of context 4 300 cycles later, the
       timer fires while the install waits
     - Both flushed
     - Both in sequence
   * - SN 602 held, its timer fires, ``BAR0`` = 603 about 270 cycles later
     - SN 602 in sequence, the request changes nothing
     - SN 602 flushed
   * - SN 702 held, a restart at WinStart 1000 1,400 cycles later, SN 1001
       and 1002, the old timer fires, SN 1000 400 cycles after the output
       opens
     - SN 702 flushed, SN 1000 to 1002 in sequence
     - SN 1001 ahead of 1000
   * - SN 1102 and 1104 held, ``BAR0`` = 1102 waits while the timer fires,
       SN 1103 400 cycles after the output opens
     - SN 1102 to 1104 in sequence
     - SN 1104 ahead of 1103
   * - Entry {1, 0, 0} names context 4. SN 1201 waits, ``INSTALL`` of
       context 4 with a new key, an unprotected QoS frame of TID 3 (SN
       2200), SN 1202 under the new key. Again with the frame ahead of the
       write (SN 1300 to 1302 and 2300)
     - The frame at once outside the session, SN 1202 (1302) in sequence
     - SN 1202 old. Ahead of the write, SN 2300 with ``in_session`` and
       ``flushed``
   * - Entries {0, 0, 0} = 0 and {1, 0, 0} = 0x05, session 0 (TID 2,
       context 0) and session 1 (TID 3, context 5), no key, unprotected SN
       105 of TID 2 on link 0 and SN 106 of TID 3 on link 1
     - Both at once outside the sessions
     - SN 106 where SN 105 is expected (105 is held in session 0)
   * - A CCMP-128 data frame with a 24-byte MAC header (81 bytes) cut after
       26 and 28 bytes, after 24 bytes with a null last beat, and after 24
       bytes by the lost-data flag with the next subframe in the flagged
       beat. A GCMP-256 QoS data frame cut after 33 bytes
     - None decrypted, verdict 0x08, length L - 4
     - Verdict 0x48 after 26 bytes, the null beat and the lost-data flag.
       After 28 bytes and in the GCMP-256 frame, decrypted
   * - The receive error flag on a last beat that holds only the delimiter
       of a 90-byte MPDU behind a 44-byte one, and on a null last beat after
       44 bytes of a 60-byte MPDU
     - Verdict 0x08 on the cut MPDUs, ``CNT_FCS`` unchanged
     - Verdict 0x0a
   * - An extension frame (type 3, subtype 12) of 64 bytes with 0x7f74 in
       bytes 22 and 23
     - ``sn`` and ``fragment`` 0
     - ``sn`` 2,039 and ``fragment`` 4
   * - Session 0 (TID 3) on context 5, which has no key, entries {1, 0, 0}
       and {1, 0, 2} naming it, WinStart 100. An unprotected SN 100, then SN
       101 (86 bytes) with its first plaintext beat out before the key writes
       and the first ``INSTALL`` of context 5 (CCMP-128) and its other beats
       held until about 20 cycles after that write's ``reg_ack``. Last, SN 102
       under the new key
     - SN 100 to 102 in session 0 in sequence, WinStart 103
     - SN 101 without ``in_session``
   * - As above on context 7 (GCMP-256) on link 2, key ID 3, with session 2
       and SN 1100 to 1102. SN 1101 is held until 2,000 cycles after the
       ``reg_ack``
     - SN 1100 to 1102 in session 2 in sequence
     - SN 1101 without ``in_session``
   * - Unprotected QoS data MPDUs with good FCSs on link 0 (no valid entry
       {0, 0, 0}), each followed by pad bytes of 0xA5: 28 bytes, 25 bytes,
       23 bytes and a four-address MPDU of 31 bytes
     - TID, SN and fragment taken from the FCS bytes where they lie on the
       FCS, and 0 past the last byte
     - ``tid`` 1 on the 28-byte MPDU, where the model gave 0

On the RTL with these faults mended, every scenario passes in both simulators
and both designs, alone and in the run, and so do the other eleven runs. The
case takes about 31,000 cycles (25,000 before the first-install and short
MPDU scenarios), 0.2 s in Verilator and 0.5 s in the four-state simulator. It
adds seven cut MPDUs and 144 judged plaintext beats to the figures of the
``r5`` run and leaves its stall figures as they were.

The RTL of release 1.0 has no early replay check. On it ``m3_windows`` fails
at its first replay, and ``r4`` at SN 257, which now waits behind a replay at
WinStart (run m3-01). The other runs of release 1.1 pass.

The RTL of release 1.1 has no MLD addressing. On it ``mld`` fails at the
first marked MPDU, whose payload it decrypts with the link address in the
nonce, and the 12 runs of release 1.1 pass (run mld-01). Played against the
model with ``INSTALL[5]`` and the MLD registers ignored, release 1.1 gives
exactly the model's outputs, so the run fails only on the 69 MPDUs whose
verdict the rule changes. On the RTL with MLD addressing those 12 runs and
``mld`` pass in both simulators, and ``mld`` passes with seeds 1 to 12, gaps
of 0, 10 and 30% and back-pressure of 0, 20 and 50% (108 runs in Verilator).
``mld`` also fails on each of six changes made by hand to that RTL's address
selects (run mld-01). On the RTL of release 1.2 the 12 runs of release 1.2
pass in both simulators (see Timing figures).

Derivative rxsec_s32
~~~~~~~~~~~~~~~~~~~~

The same testbench checks the derivative ``rxsec_s32``
(``designs/rxsec_s32.json``), which has 4,096 words of staging in sixteen
banks. Four defines select the design, and the bench's defaults are those
of rxsec.

=======================  =========  ==========  ==============================
Define                   rxsec      rxsec_s32   Use
=======================  =========  ==========  ==============================
``RXSEC_DUT``            rxsec      rxsec_s32   Module that stands as ``dut``
``RXSEC_STAGING_BANKS``  8          16          Staging size, in both benches
``RXSEC_START_WORDS``    64         256         Start window of the stall causes
``RXSEC_STALL_LIMIT``    24,000     24,000      Receive stall bound in cycles
=======================  =========  ==========  ==============================

Since release 1.3 both designs have the same stall bound, the bench's default. The watchdog of a receive beat is the stall bound
plus 6,000 cycles. ``tests/run_bench.sh`` and ``tests/throughput/run.sh``
take the defines of the design description that ``DESIGN_JSON`` names and pass
them to both simulators as ``+define+`` lines of the file list. The sign-off
configuration gives them to the clock gating bench in its
``[[extra_bench]]`` entry.

Both benches have the same twelve runs, and only ``maxmpdu`` asks for another
number of MPDUs in flight (see Throughput). The sign-off takes twelve runs, so
``vectors_r8`` and ``requests`` are played at the end of ``r5`` (``+test=r5
+then=vectors_r8,requests``). Both resets come before each of them, so each
starts from the state its own run would start from, and the run has no gaps
or back-pressure, so nothing else about them changes.

Each check of the derivative's bench was seen to fail on a bad input, in
Verilator (run maxmpdu-01). ``maxmpdu`` on rxsec with
``RXSEC_STAGING_BANKS=16`` failed at cycle 2,315, after 33 cycles of a stall
with two MPDUs in flight. With a stall bound of 10,000 the derivative failed
at a clean stall of 10,001 cycles, and release 1.2 of rxsec failed
``+min_landing_mpdus=3`` with none. The clock gating bench on the derivative
with 8 banks fails at cycle 0, finding the probe of bank 8 out of range.

In the recorded run signoff-s32-01 every run of the derivative's bench passed
on its synthesized and final netlists (sign-off's gatesim, from three random
starts and from all ones). With the scenarios added after that run, sign-off's
gatesim check passed again on both designs' netlists (``--only gatesim``, 24 of
24 items each, on the derivative's signed-off layout and on release 1.2's).

The sign-off draws the derivative's mutants from its own netlist, so they are
not rxsec's. On the bench of commit 11dc339 its check caught 26 of 30 mutants
over all modules and 18 of 20 in control logic, exactly at the bars. The last
scenarios of ``r4``, ``resets`` and ``m3_windows`` (see Test plan and Reset
run) now catch four of its six survivors, and the check then catches 28 of 30
and 20 of 20 (run mutants-s32-01). These runs are shared, so rxsec plays the
scenarios as well. Each was also seen to fail on a copy of the RTL with its
mutant applied by hand, in both simulators and on both designs.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Mutant
     - Why it went unseen
     - Caught by
   * - Reorder, a hole timeout taken for session 1 also clears session 2's
       pending timeout (1)
     - Session 2's timer then starts again and fires 1,024 cycles later, so
       its held MPDU only leaves later, and the earlier timeout scenarios wait
       long enough for that
     - ``m3_windows``: the four timeouts fire in one cycle, and session 2's
       missing MPDU arrives 400 cycles later and fills the hole instead of
       being old
   * - Replay check, a starting PN write may begin in the cycle in which a
       check reads its counter (13)
     - The check's counter write-back is lost, which only a replay of that
       PN arriving before the next write of the row shows. The burst of
       ``r4`` had rising PNs on one class
     - ``r4``: bursts in which every second MPDU repeats the PN of the one
       before, during 24 installs. A replay passes
   * - Register port, the held address loaded in every ``reg_clk`` cycle (95)
     - Only an access that waits on the register side, in a reset, takes the
       address again, and the host must have moved on to another access
     - ``resets``: a write abandoned in a core reset is done at the next
       access's address
   * - Register port, no access marked abandoned (105)
     - An abandoned access is then acknowledged if the next request is
       already up when it finishes. No run requested the next access that
       early
     - ``resets``: the read that follows an abandoned read gets the first
       one's data

The two that survive change no output, or move plaintext beats in time only.
The figures are from sign-off's mutant builds, whose port events (every
accepted receive beat, plaintext beat and descriptor, and every ``reg_ack``)
were compared cycle by cycle with the same build without a mutant, and from
probes on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - What it moves
   * - Drain, ``READ_WAIT`` compared where ``READ_HEADER`` stands in the
       fence selection (11)
     - Plaintext beats, by up to 6 cycles later. The drain then holds the
       header words of a decrypted MPDU until a lane has taken its job or its
       verdict is in. It reaches such a header first only when it has caught
       up with the receive side, and the lane takes the job about three
       cycles later, at the end of the header region. No receive beat,
       descriptor or ``reg_ack`` moves in the 12 runs, every printed figure
       stays the same, and the most beats move in ``resets`` (1,293, by up to
       4 cycles) and ``r5`` (156)
   * - Staging, lane 0's read valid set by reset in the second return stage
       (20)
     - Nothing. Lane 0 sees a read valid during each core reset and in the
       cycle after it. In reset the lane's own reset overrides it, and in the
       cycle after it the idle lane's clock is stopped, so only the gated
       halves of its block buffer or tag register take the read data, which
       the next job loads again before reading them. No port event moves in
       the 12 runs, which have 419 core resets in ``resets``

Mutant check
~~~~~~~~~~~~

The sign-off's mutant check runs every entry of ``bench.plusargs`` and the
runs of the clock gating bench on mutated RTL. A run before release 1.1
(``--only mutants``, with the lane request queue scenario in ``r5``) caught 29
of the 30 mutants drawn over all modules, 28 of them with the 12 runs of that
time alone and one with the clock gating bench, and 19 of the 20 in control
logic, against bars of 26 and 14. One more control mutant was proved
equivalent and replaced. Those 12 runs took 3.6 s together in Verilator and
the check took 390 s.

On the RTL of release 1.1 the same check (run signoff-05, the default draw)
caught 28 of 30 mutants with the 12 runs of release 1.1 alone, 29 with the
clock gating bench, and 19 of the 20 in control logic. The survivors are the
same as before (19, 101, and 18 at the release bars). A second draw with
another seed on the release layout is in run signoff-06.

Five mutants that had survived are now caught, each of them by that run.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Mutant
     - Why it went unseen
     - Caught by
   * - ``header_complete`` one beat late (bit 0 of ``capture_beats`` at 0)
     - With a 26- to 32-byte MAC header the parser decides at the sixth beat
       instead of the fifth, which only matters when the sixth beat comes
       late
     - ``r7``, the ``INSTALL`` after the sixth beat: the MPDU is held and
       decrypted with the new key
   * - Bit 7 of the decremented outstanding count of context 2 stuck at 1
     - The count never returns to 0, but no run installed context 2 again
       after traffic
     - ``r4``, every context installed again after a frame (the install
       hangs)
   * - Lane 1's clock gate with its test enable stuck at 1
     - The lane clock runs in every cycle. The registers on it that change
       while the gate would be closed (the registered ``wr_ptr`` and the
       available count, ``key_we_q``, the key copy's output register and the
       grant bookkeeping) are loaded again at the issue edge or in the first
       cycles of a job, before they are used, so no output changes. The 12
       runs of that time pass with it.
     - The clock gating bench: both runs fail at cycle 88, the first checked
       cycle, because lane 1's clock runs while the lane is idle
   * - Parser, ``capture_length + 11`` read as ``+ 15`` in ``plain_words``
     - A non-decrypted MPDU whose length is 1 to 4 above a multiple of 16 is
       given two words more than it writes, so after the drain frees it
       ``free_ptr`` stands two words inside the next MPDU until that one is
       freed. It shows only if an allocation into a staging buffer full to
       within those two words writes them before the drain has read the next
       MPDU's first two words. The drain normally reads those within a few
       cycles of the free.
     - ``r6``, the last scenario. The drain completes the ten length-error
       delimiters one at a time before it reads the long MPDU, and the
       49-byte MPDU is written meanwhile. The run fails at plaintext beat
       1,214, the long MPDU's first, which holds the 49-byte MPDU's MIC. It
       fails with seeds 1 to 6 and with 10% and 30% back-pressure, and passes
       on the RTL as it is.
   * - Lane 0's request queue, bit 1 of the ``entry_we`` write select stuck
       at 1, so that every request of the lane also loads the write flag of
       entry 1
     - The flag changes a request only while it waits in entry 1 and the
       lane's next request, of the other kind, arrives. A lane sends a
       block's write-back after its reads have landed and the next reads
       after the write-back, so in the 12 runs of that time no request
       arrived while one of the other kind was still queued (counted by a
       probe on a copy of the RTL)
     - ``r5``, the last scenario. The MIC words of a GCMP MPDU reach staging
       58 to 60 cycles late, so the lane sends its first MIC read in the
       cycle before the last block's write-back, and the drain, released
       from a plaintext hold, takes the read's bank in the next cycle. The
       mutant turns the queued read into a write, no read data returns and
       the lane waits for it. The run stops at the watchdog two descriptors
       short (the lane's staging assertion fires first when assertions are
       on). 6 of the 48 trials reach the case, 3 of them in entry 1

These survive, and no test is expected to catch them.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Reason
   * - Bit 329 of the MPDU table never written
     - Bit 329 is bit 1 of the ``arrival`` field of tag 2. The tag is the low
       four bits of the arrival count, so every write of that bit is a 1. With
       the write lost the flop keeps its power-up value, which is 1 in the
       mutant check. From a start of zeros, or with Verilator's random initial
       values, the ``vectors`` scenario (first in ``vectors_r8``) fails.
   * - Write enable of the second reorder SRAM (sessions 2 and 3) stuck at 1
     - A release read also writes into the row it reads. The macro model
       returns the old word, and the release clears that slot, so the row is
       written again before it is next read. The new ``r4`` traffic holds and
       releases in both SRAMs behind holes and passes with the mutant. With a
       macro that returned the new word on such a cycle, the released
       descriptor would be wrong.

The second draw (``--seed 2``, run signoff-06) caught 24 of the 30 mutants over
all modules, under the bar of 26, and 19 of the 20 in control logic. Three of
its survivors are now caught by scenarios at the ends of ``r7`` and
``m3_windows``. Each of them was applied by hand to a copy of the RTL and
the run played in Verilator, and the sign-off's own mutant build of that draw
was run on the new cases too. Each mutant fails in both builds as listed below, and both
runs pass on the RTL as it is. With them the mutant check alone on that draw
(``--only mutants --seed 2``) caught 27 of 30 and 19 of 20 in 414 s, and the 12
runs of release 1.1 took 6.0 s together in Verilator (``tests/run_bench.sh``).

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Mutant
     - Why it went unseen
     - Caught by
   * - Context 8's outstanding count raised in every cycle (``increment`` of
       ``g_count[8]`` stuck at 1)
     - The count runs freely and passes 0 once in 1,024 cycles, so an install
       of context 8 waits up to 1,024 cycles to drain. Only the install's
       duration changes, and no run read ``STATUS`` soon after an install
     - ``r7``, the last scenario. Context 8 is installed four times, each
       followed by 150 to 441 idle cycles and a ``STATUS`` read. On the RTL
       ``STATUS`` reads 0 after 80 idle cycles and not yet after 60. With the
       mutant the first read returns 1
   * - Bit 2 of session 3's incremented hole timer stuck at 0
     - The timer counts from 0 to 3 and starts again, so session 3 never
       times out. The runs had a hole timeout only on session 0 (in
       ``windows``)
     - ``m3_windows``, the last scenario. Each of the four sessions holds one
       MPDU behind a missing SN of context 10 while ``HOLE_TIMEOUT`` is 1.
       The run stops at the watchdog one descriptor short
   * - Replay check, ``!check_leave`` stuck at 1 in ``in_to_out``
     - A descriptor that the check skips (not decrypted, a failed MIC, old,
       duplicate or already marked as a replay) waits in the input register
       while a checked one is in the check stage. With the mutant both leave
       in the same cycle, the checked one takes the output register and the
       skipped one is lost. The 12 runs of release 1.1 pass with the mutant,
       so in them no skipped descriptor was waiting when a checked one left
     - ``r7``. Eighteen short MPDUs on link 2, in turn unprotected, good, and
       good or with a bad MIC, arrive while the install of context 6 holds
       ``desc_ready`` low (``+install_hold``). Checked ones then wait in the
       check stage with skipped ones behind them. With the mutant the
       descriptor of arrival 57, an unprotected MPDU, never comes out, and the
       run fails at the one after it

This one is equivalent. The check's proof did not finish in its time limit.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Reason
   * - Lane 0's ``block_full`` not cleared by reset
     - ``block_full`` is read only together with ``block_for_text`` or
       ``block_for_ghash`` (in ``block_ready``, ``text_convert`` and
       ``ghash_input_ready``). Reset clears both flags, and each assignment
       that can set one of them (at the start of a job and at the first word
       of a block read) also writes ``block_full`` in the same edge. After a
       reset ``block_full`` is therefore written before its value is used, and
       no output can change

A reset sweep at the end of ``resets`` now catches the survivor of the second
draw that needed a reset on one exact cycle. Applied by hand to a copy of
the RTL of release 1.1, it makes ``resets`` fail in Verilator and in the
four-state simulator. The sign-off's own mutant build of that draw catches it
in the same run, and the run passes on the RTL as it is. With the sweep the
mutant check alone on that draw (``--only mutants --seed 2``, on the RTL of
release 1.1 with its 12 runs) caught 28 of 30 and 19 of 20 in 453 s. Those 12
runs took 5.5 s to 7.6 s together in Verilator in three runs of
``tests/run_bench.sh``, 1.8 s to 3.0 s of it in ``resets``.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Mutant
     - Why it went unseen
     - Caught by
   * - Lane 0's ``e_step`` reset to 1
     - After a reset ``e_step`` stays at 1 until the lane clock next runs, at
       the first key copy write of the next install. In that cycle the execute
       stage acts on ``e_finish``, ``e_load`` and ``e_source``, which are not
       reset and hold what the frozen sequencer gave them. Only a reset that
       stops a CCMP job just before one of slot 1's final MAC steps makes that
       cycle load the text register or park a MAC, and no run placed a reset
       there
     - ``resets``, the reset sweep. ``rst_n`` falls for 20 ns once in each
       cycle from the first beat of a two-block CCMP-128 MPDU to the cycle
       after its descriptor (134 resets). With the mutant, the resets placed
       72, 92 and 112 cycles after that beat (20 cycles apart, as slot 1's
       final MAC steps are) break the next play. After the key install that
       follows such a reset, the first MPDU on lane 0 comes out with a wrong
       first payload beat (plaintext beat 3), and the run fails there

The other two survivors of that draw only move outputs in time. The bench now
checks the cycle figures that the interface specification gives (see Timing
figures), and on the RTL of release 1.1 neither mutant breaks one. To measure
what each one moves, the bench recorded the cycle of every accepted receive beat,
receive stall cycle, plaintext beat and descriptor in the 12 runs of release
1.1 on that RTL and on a copy with the mutant applied by hand, and compared
the two records event by event. The figures in the table are from those runs.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Mutant
     - Cycles it moves
     - Promise it stays within
   * - Parser, ``region_left_step_zero`` stuck at 0 where ``remaining_zero``
       is chosen at allocation
     - When an MPDU is allocated in the cycle of the data word that ends its
       header region, the end of the region is seen a cycle later, so the
       handover to the next region or ``bytes_done`` comes a cycle late. A
       probe counted 10 such cycles in the 12 runs (``vectors_r8`` 4, ``r5``
       3, ``mixed`` 2, ``r6`` 1). Ten runs give every event in the same cycle
       as the RTL. In ``vectors_r8``, 53 of the 424 receive beats are accepted
       one cycle (39) or two cycles (14) later, there is one more stall cycle,
       and 4 of the 385 plaintext beats move by a cycle. No descriptor moves.
       In ``r5``, 345 of the 10,793 receive beats move by a cycle (129 later,
       216 earlier), 510 of the 10,340 plaintext beats by one or two cycles
       (167 later, 343 earlier), and 7 of the 216 packet ends and descriptors
       by a cycle (one later, six earlier). Content and order stay the same
     - Every CCMP-128 tail without contention is still 23 cycles, no judged
       MPDU misses a beat, and the longest clean stall changes only in
       ``vectors_r8`` (144 cycles instead of 145)
   * - Staging bank 7's round robin, step 1 taken even after step 0 found a
       lane
     - None. The change acts only when both lanes' queue heads are on bank 7
       in a cycle in which neither the ingress nor the drain uses it. Payload
       and MIC words start at even word addresses, so a lane reaches bank 7
       only with the second word of a pair, right after bank 6, which grants
       one lane a cycle. The two heads meet on bank 7 only when the ingress or
       the drain has just held one lane there. A probe counted no such cycle
       in the 12 runs, nor in a trial case (not kept) of 48 CCMP-128 and
       GCMP-256 MPDUs of 700 to 1,500 bytes that kept both lanes busy
       together. Every recorded event of the 12 runs falls in the same cycle
       as on the RTL
     - When it acts, one lane's bank 7 access goes a cycle earlier and the
       other's a cycle later, and both are still served within a cycle of each
       other. The CCMP-128 tail is promised without such contention

On the RTL with MLD addressing, with ``mld`` added to the 12 runs of release
1.1, the default draw (run mld-01) again caught 28 of 30 mutants with those 13
runs alone, 29 with the clock gating bench, and 19 of the 20 in control logic,
with the same survivors. Coverage by the design's bench was 98.9% of lines and
98.8% of branches. No drawn mutant and no uncovered point lies on a line of the MLD
change, so ``mld`` was also run on six changes made by hand to the address
selects (run mld-01). It fails on each.

With the 12 runs of release 1.2 on its RTL, the default draw of the recorded
run signoff-07 caught 28 of 30 mutants with the design's bench alone and 19 of
20 in control logic, with survivors 19 and 101 as before (29 of 30 with the
clock gating bench, which catches survivor 18). The second draw alone
(``--only mutants --seed 2``, before that run, 447 s) caught 28 of 30 and 20
of 20: the reset sweep catches survivor 23, and survivors 8 and 28 stay, as
the table above describes (``runs/signoff-07.rst``).

A third draw (``--seed 3``, after the release run signoff-08) passed at the
bars, 26 of 30 and 14 of 20, with ten survivors (``runs/signoff-08.rst``).
New scenarios were written for four of them, each applied by hand to a copy of
the RTL and failing in Verilator there. With them the mutant check of that draw
(``--only design,bench,coverage,mutants --seed 3``) passed with 28 of 30 and 15
of 20: sign-off's own mutants 4, 11 and 100 are caught, and 98 still survives.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Mutant
     - Why it went unseen
     - Caught by
   * - ``sel_bar`` held at 1 between accesses
     - Only a key, starting PN or ``INSTALL`` write that waits for a running
       install then also acts as a block-ack request, and no such write met a
       session that it could move
     - ``r7``, the last scenarios: a second ``INSTALL`` waits behind a long
       install while session 2 holds MPDUs behind a hole
   * - Context 10's ``decrement`` inverted
     - As for context 8 in the second draw: only the install's duration
       changes
     - ``r7``: ``STATUS`` read at four delays after installs of context 10
   * - Bit 10 of the session context write select inverted
     - No run gave session 2 a context with bit 2 set
     - ``order``, the last scenario: session 2 on context 6, read back
   * - ``held_count`` not cleared by reset
     - No run reset the core while a session held MPDUs
     - ``resets``: a core reset with MPDUs held, then the session again. The
       copy with the mutant applied by hand (the count's steps in a register
       of their own without reset) fails; sign-off's own mutant of that draw
       still survives, so this one stays open

Of the other six, ``sess_start_sn`` loaded on every cycle but a session write
and the key schedule's stuck column compare were argued equivalent (the second
only for column 1 or 3), and the rest stayed open. The staging bank count then
became a parameter (commit 5670e87), and the check of the third draw ran again
on that RTL (run mutants-seed3-03). It holds the same mutants in the same
places, but some control mutants are numbered one or two lower than in
signoff-08, so the tables below give this draw's numbers beside each change.
On the bench of that commit it caught 28 of 30 and 15 of 20. A scenario at the
end of ``r7`` now catches ``frame_data`` stuck at 1, which gives 28 of 30 and 16
of 20. The default draw on the same RTL and bench passed with 28 of 30 (29
with the clock gating bench) and 18 of 20. Its survivors are 18 (caught by the
clock gating bench), 19 and 101 as before, and control mutant 92, lane 1's
``ghash_inputs_left`` reset to 64 instead of 0, which the draw on the new RTL
holds and which survives the bench of 5670e87 too. Every job loads that
count while it starts, before anything reads it, and the mutant moves no port
event in any of the 12 runs.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Mutant
     - Why it went unseen
     - Caught by
   * - ``frame_data`` stuck at 1 in the parser's decrypt candidate (109)
     - The mutant treats a protected management frame as a protected data
       frame where the parser decides whether an install holds it. A frame
       whose body starts like a CCMP header, with Extended IV set and a key ID
       whose key map entry is valid, then waits at the parser while that
       entry's context is installed. Its content, verdict and descriptor stay
       the same, since a frame that is not decrypted carries context 0
     - ``r7``, the last scenario. A protected Action frame arrives while
       context 12 is installed and the descriptor of the context's one MPDU is
       held back by ``+install_hold``. With the mutant the frame waits for the
       end of the install, and the ``STATUS`` read after its plaintext gives 0
       instead of 1

The ``STATUS`` value of that read is set by the scenario, not by the model,
which finishes every install between two calls. The interface specification
makes it definite. An install holds only new MPDUs of its own context, and a
management frame is never decrypted, so it belongs to no context and its
plaintext comes out during the install. The install itself waits for the
descriptor that the bench holds back for 500 cycles from the ``INSTALL``
write. On the RTL the read is
acknowledged 157 cycles after that write starts, 343 cycles before the held
descriptor leaves.

These six survive, and no test at the ports is expected to catch them. Five
change no output, and one moves outputs in time only. The figures are from
probes on a copy of the RTL in the 12 runs and from port events of
sign-off's own mutant builds, compared cycle by cycle with the build without
a mutant. The five that change nothing move no port event in any of the 12
runs.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - What it moves
   * - Key schedule, ``write_index[0]`` stuck at 1 in a column compare of the
       state write (13, column 3 in this draw)
     - Nothing on column 1 or 3. The compare is then also true one phase
       early, so the column is first written with the previous column's value
       and rewritten with its own in the next cycle. The S-box input reads the
       state in phases 1 to 8, but only the reads of phases 1 to 4 feed a
       result, and H is taken after phase 8, so the wrong value, which stands
       in phase 6 or 8, is never used. On column 0 or 2 the compare is never
       true, the column keeps the key and H is wrong, so every GCMP-256 MIC
       fails. Copies of the RTL with either fail ``vectors_r8`` at plaintext
       beat 14, the last beat of the GCMP-256 vector, with ``mic_error``. The
       key schedule alone, simulated against all four copies for 18,504
       installs (9,295 of them GCMP-256) with random start requests and
       resets, gave equal outputs in every cycle for columns 1 and 3 and 8,207
       wrong H rows for columns 0 and 2. A PDR proof of column 3 did not
       finish in 15 minutes
   * - Lane 1's ``block_high`` clock gate on the inverted clock (16)
     - Nothing. The register then loads at the falling edge in the middle of
       each enabled cycle, with the same value (read data or AAD, from
       registers that hold through the cycle), half a cycle early. Only a
       register that takes ``block_high`` at the rising edge that ends such a
       cycle could see it. Those are the round's payload load, the plaintext
       load of ``text_high`` and the GHASH operand load. The first word of a
       payload block is requested only once the block is free, after its last
       reader has taken it, and lands two cycles after the request at the
       earliest, and at issue the lane is idle. A probe counted no cycle with
       a load and a reader together among the 17,511 enabled cycles of both
       lanes (7,459 on lane 1)
   * - The drain's ``fence_none_q`` stuck at 0 (96)
     - Nothing. The drain would then read the payload of a decrypted MPDU
       whose job no lane holds as far as the write pointer, that is,
       ciphertext.
       A free lane takes a job in the cycle after the parser arms it, at the
       end of the header region, and the lane's registered busy and tag reach
       the fence in the same cycle as the registered write pointer first
       covers the first payload word. The lane's fence takes precedence, so
       the drain never reads early. A probe counted 1,620 waits of the drain
       at such a payload in the 12 runs, 1,619 of them with that tie and one
       with the lane 55 cycles ahead. No lane is free only while both hold
       jobs of earlier MPDUs. The packer then keeps the older one's last beat
       until its verdict, and the read side stays within four words of it,
       while the two MAC headers in between take at least six words. Once the
       verdict is in, the freed lane takes the job two cycles later and the
       fence closes two cycles after that, while the read side still has at
       least two header words and a region change to go. A trial case (not
       kept) of 255 MPDUs of 0 to 1,500 bytes in both ciphers, played with
       five settings of gaps and back-pressure, gave the tie in all 910
       waits, and the mutant moved no port event there either
   * - The reset of the held counts (97: ``rst_q`` stuck at 0 where it blocks
       session 3's held-count step)
     - Nothing with a reset of the specified length. Session 3 may then count
       a hold in the first cycle of a core reset, but the clear of the next
       reset cycle removes it again. ``rst_n`` must stay low for 20 ns, which
       keeps the synchronized reset high for about 27 core cycles. Only a
       pulse seen at a single clock edge would leave a count behind, and the
       RTL fails on such pulses anyway (a trial of the new sweep with 0.5 ns
       pulses failed at plaintext beat 1 with and without the mutant). The
       copy applied by hand after signoff-08 took the clear away instead, and
       ``resets`` catches that.
       The new sweep in ``resets`` resets the core in the cycle of each hold
       and release of all four sessions and passes with this mutant. A copy of
       the RTL in which only session 3's count keeps its value through a reset
       passes the earlier reset scenarios and fails the sweep, where a play
       after a reset stops at its Q record
   * - Parser, ``region_left_step_zero`` stuck at 0 at its source (105, the
       signal of survivor 28 of the second draw)
     - Outputs in time only, as described for survivor 28. A probe counted 14
       cycles in which it acts (``vectors_r8`` 4, ``mld`` 4, ``r5`` 3,
       ``mixed`` 2, ``r6`` 1). ``vectors_r8`` and ``r5`` move exactly as
       before, and ``mixed`` and ``r6`` not at all. In ``mld`` the first event
       moves at cycle 9,054, and since the random gaps and back-pressure then
       fall on other cycles, 3,939 of the 5,022 receive
       beats and 89 of the 98 descriptors move, by up to 15 cycles earlier
       and 26 later. Played without gaps and back-pressure, ``mld`` moves
       3,908 receive beats and 85 descriptors by at most 6 cycles earlier and
       3 later. Content and order never change, and every uncontended
       CCMP-128 tail stays at 23 cycles. The longest stall of ``mld`` drops from 1,510 to 1,504 cycles,
       the rate check judges one beat there that it did not judge before (it
       passes), and its one contended CCMP-128 job becomes uncontended
   * - ``sess_start_sn`` loaded on every cycle but a session write (106)
     - Nothing. It is read only in the cycle after a session write, when both
       loads give the written value

On the RTL of release 1.3, with its twelve runs (run mutants-r13-01), the
default draw of ``rxsec`` caught 28 of 30 mutants with the design's bench
alone (29 with the clock gating bench, which catches 18) and 18 of 20 in
control logic, in 560 s. The draw is the one of mutants-seed3-03's default
draw, and no drawn mutant lies in the early start's logic, which the runs
cover. Coverage stayed at 98.9% of lines and 98.8% of branches. The survivors
are 19 and 101 as before, and 92, whose proof of equivalence did not finish in
the check's time in this run (run mutants-s32-01 proved it). Mutant 92 resets
lane 1's ``ghash_inputs_left`` to 64. The count is read only by the GHASH
start, which needs ``busy`` and not ``starting``, by the last-input select,
which feeds the multiplier only while ``busy``, and by ``ghash_done``, which
the verdict reads only in ``MODE_DRAIN``. Every job passes through
``starting`` in its first busy cycle, which loads the count first. On
sign-off's mutant build it moved no port event in the twelve runs.

The derivative's draw on the same bench caught 28 of 30 and 20 of 20, with
survivors 11 and 20 as in run mutants-s32-01. Measured again on the twelve
runs of release 1.3, ``maxmpdu`` included, mutant 11 moves only plaintext
beats, never earlier and at most 6 cycles later (1,293 beats in ``resets``,
156 in ``r5`` with ``vectors_r8``, 3 in ``maxmpdu``), and mutant 20 moves no
port event. The interface specification says of a decrypted MPDU's beats only that
they leave as its lane writes the plaintext back, so no check can be written
against mutant 11's delay of its header words. The record gives the full
argument for both.
