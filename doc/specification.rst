Hinnoya-RXSEC specification
===========================

Hinnoya-RXSEC is the receive decryption and replay-check block of a Wi-Fi 7
client chipset. It splits the A-MPDUs of three links into MPDUs, decrypts the
protected ones with CCMP-128 or GCMP-256 in up to five crypto lanes, checks
FCS, MIC and PN, and delivers plaintext and descriptors to the RX DMA. It is
one flat ASAP7 macro, ``rxsec``, at 1.35 GHz (740.7 ps) at SS, 0.63 V, 100 C.

What is seen at the ports and registers is in the interface specification.
This page describes the units, their interfaces and the rules that the RTL,
the reference model and the testbench share. The floorplan and clocking are in
the floorplan document, and the protocol models in the model-checking notes.

Units
-----

===========================  =====================  ==========================
Unit                         Module                 Instance
===========================  =====================  ==========================
Delimiter scanner            rxsec_delimiter_scanner  ``u_scanner``
Header parser                rxsec_header_parser    ``u_parser``
Staging buffer               rxsec_staging          ``u_staging``
Crypto lane (x ``LANES``)    rxsec_lane             ``g_lane[i].u_lane``
Key schedule                 rxsec_key_schedule     ``u_key_schedule``
Drain                        rxsec_drain            ``u_drain``
Reorder                      rxsec_reorder          ``u_reorder``
Replay check                 rxsec_replay           ``u_replay``
Registers                    rxsec_regs             ``u_regs``
===========================  =====================  ==========================

``LANES`` is a parameter of the top (2 to 5, default 2, the value built).
Shared widths and the two record types (``mpdu_info_t``, ``lane_job_t``) are in ``rxsec_pkg``. Every
unit has the active-high synchronous reset ``rst`` and registers it once
before use.

Normal operation, one MPDU at a time:

1. The scanner finds each MPDU in each receive packet, aligns it to beat
   boundaries and checks its FCS.
2. The parser reads the MAC and CCMP or GCMP header, picks the key context,
   builds nonce and AAD, allocates the MPDU in staging, writes it there and
   issues it to a free lane.
3. The lane decrypts the payload in place and reports its MIC verdict.
4. The drain reads MPDUs from staging in arrival order, drops the CCMP or GCMP
   header, and sends header and plaintext on the plaintext stream. When the
   last beat has been accepted it hands the descriptor to the reorder stage.
5. The reorder stage holds block-ack session MPDUs until they are in sequence,
   and passes the others straight on.
6. The replay check compares each released PN with its counter and sends the
   descriptor out.

Scanner to parser
-----------------

The scanner presents one MPDU at a time as beats with byte 0 of the MPDU in
bits [7:0] of the first beat (``mpdu_first``). ``mpdu_length`` (with the first
beat) is the delimiter's length, FCS included. ``mpdu_keep`` is contiguous.
On the last beat (``mpdu_last``) ``mpdu_rx_error`` and ``mpdu_aborted`` give
the MPDU's end status. The FCS result follows on its own strobe: a one-cycle
``mpdu_fcs_valid`` with ``mpdu_fcs_ok``, four cycles after the last beat's
handshake, in MPDU order, for every MPDU but length-error records (aborted
ones with ``mpdu_fcs_ok`` at 0). The CRC of a partly filled last beat cannot
finish in the cycle of that beat, so the parser queues these results. An aborted MPDU ends early: its
last beat is where the cut fell. A delimiter with a bad length gives a single
beat with ``mpdu_first``, ``mpdu_last``, ``mpdu_length_error`` and no bytes.
The handshake is valid/ready.

The links' packets interleave on the receive stream (interface specification,
Receive stream), so the scanner keeps no state from one packet to the next. At
``rx_tlast`` an open MPDU is closed as aborted, its held word going out as the
record's last beat, and then the walk state (the open MPDU's word count, the
odd-word flag and the held word) is cleared. The link number is loaded from the
first beat of every packet and travels with each record. The receive-error
flag is cleared when a delimiter opens an MPDU and is set by ``rx_tuser[2]`` on
any beat that holds one of that MPDU's bytes, so a beat that ends one MPDU and
holds the next one's delimiter marks only the first. The lost-data flag closes
only the MPDU of its own packet. The parser and every later unit work per MPDU
with the link that comes with it, and none of them looks at packet boundaries.

Staging layout
--------------

Staging holds 2,048 words of 64 bits. Word address bits [2:0] select the bank
and bits [10:3] the row, so a 16-byte block is two adjacent words in an even
and an odd bank. Pointers into staging are 12 bits wide: the word address and
a wrap bit. The buffer is circular: the parser allocates at ``wr_ptr`` side,
the drain frees at ``free_ptr``, and an allocation waits until it fits.

Each MPDU occupies, from a 16-byte boundary (``base_ptr``):

* For a decrypted MPDU: the MAC header and the 8-byte CCMP or GCMP header,
  zero-padded to 16 bytes; then the payload from ``payload_ptr``, zero-padded
  to 16 bytes; then the received MIC in one 16-byte block (an 8-byte CCMP MIC
  in its first 8 bytes, zero-padded). ``end_ptr`` follows the MIC block.
* For any other MPDU: all its bytes except the FCS from ``base_ptr``
  (``payload_ptr`` equals ``base_ptr``), zero-padded to 16 bytes.

Bytes are in stream order: byte k of a region is in word k / 8, bits
[8(k mod 8)+7 : 8(k mod 8)]. The FCS is never stored. If the MPDU is cut short,
the parser writes zero words up to ``end_ptr``, so every allocation is filled
and nothing downstream waits on it.

``wr_ptr`` is the first word not yet written. Every word before it holds its
final contents. Lanes and the drain read a word only once it lies before
``wr_ptr``, counting from the word's MPDU: offset (``w - base_ptr``) below
(``wr_ptr - base_ptr``), both modulo 4,096. The parser issues a job only once
the header region is written, so a lane can use ``payload_ptr`` as its base.

MPDU table
----------

The parser gives each MPDU, failed ones included, an arrival tag (4 bits,
16 tags, in order) and an entry of ``info`` (``mpdu_info_t``). The entry is
written when the header has been parsed (or at once for a length-error
delimiter) and ``info_valid`` is set. ``info_end``, ``info_fcs_error`` and
``info_aborted`` are set when the MPDU's last byte has been written to
staging. The drain frees tags in order with ``tag_free``, and the parser then
clears that entry. With 16 tags in use the parser stalls. ``arrival_next``
counts every tag ever given out, modulo 65,536; the entry's ``arrival`` is
that count.

``hdr_bytes`` is the MAC header length for a decrypted MPDU and 0 otherwise.
``body_bytes`` is the payload length for a decrypted MPDU and the MPDU length
less the FCS otherwise. ``session_candidate`` marks a unicast QoS data frame
with fragment number 0 and More Fragments clear. ``replay_class`` is the TID of
a QoS data frame and 15 otherwise. For an unprotected frame ``ctx`` is the key
map entry for key ID 0 (used for session matching only).

Lane jobs
---------

The parser issues a decrypted MPDU to the lowest-numbered idle lane
(``lane_busy`` low) with a one-cycle ``issue_valid`` and ``issue_job``
(``lane_job_t``): tag, ``payload_ptr``, ``body_bytes`` (payload only),
cipher, context, the 13-byte nonce and the AAD (22 to 30 bytes, its length in
``aad_bytes``), all in stream byte order with byte 0 in bits [7:0] and unused
bytes zero. For GCMP-256 the nonce's bytes 0 to 11 are the GCM IV and byte 12
is zero. The parser holds one job that waits for a lane. When it holds one and
the next MPDU also needs a lane, it stalls before allocating that MPDU.

A lane raises ``busy`` in the cycle after ``issue_valid`` and keeps ``tag``
and ``wb_ptr`` valid while busy. ``wb_ptr`` is the first payload word not yet
written back with plaintext, and it only grows. At the end the lane gives a
one-cycle ``done`` with ``done_tag`` and ``done_mic_ok``, and drops ``busy``
in the same cycle. The lane reads and writes back whole 16-byte blocks, and a
partial last block is written back with its padding bytes as zero.

Crypto lane
-----------

A lane holds one MPDU at a time. Its AES datapath is one round in two pipeline
stages: SubBytes in the first; ShiftRows, MixColumns and AddRoundKey in the
second. Two independent AES operations are in flight, one in each stage, and
each advances one stage per cycle, so an AES-128 operation takes 20 cycles and
an AES-256 one 28. The S-box is a composite-field (GF((2^4)^2)) logic S-box;
a table S-box would not fit the block's cell budget.

Round keys come from the lane's own key copy (``rxsec_sram_256x128``), one
read per cycle, alternating between the two operations. Context c occupies
rows 16c to 16c+15: round key r at row 16c+r (r = 0 to 14) and the GHASH
subkey H at row 16c+15. Round keys and H are stored with the AES state's byte
0 in bits [127:120]. Round key 0 and H are read into registers when the lane
takes a job, and the initial AddRoundKey is folded into the load.

CCMP-128 runs two operations a block: the CBC-MAC chain (B0, two AAD blocks,
then P1 to Pn) and the counter operations (A0, then A1 to An), the counter
operation one block ahead of the MAC. A payload block takes 20 cycles. The
lane times the read of each payload block for the cycle in which MAC(i-1)
ends, and reads the received MIC right after the last block. GCMP-256 runs
two counter blocks at once, so a block takes 14 cycles, and GHASH runs on the
ciphertext in a digit-serial multiplier of at least 16 bits a cycle beside it.

The key schedule's writes into the key copy (``key_we``) take the SRAM port
in that cycle. The lane stalls one cycle for each, whatever it was doing.

CCMP-128 tail
~~~~~~~~~~~~~

The time from the last payload block leaving staging to the MIC verdict is at
most 25 cycles without contention. The block leaves staging in the cycle in
which the bank's output register holds its second word.

==========================================================  ======
Step                                                        Cycles
==========================================================  ======
Staging output register to lane input register              1
Load: XOR with keystream, MAC, round key 0                  1
Ten rounds of two stages, the last registers the MAC        20
Compare with the received MIC XORed with E(A0), register
the verdict                                                 1
Total, against 25                                           23
==========================================================  ======

The MAC is registered before the compare because the compare would
otherwise follow the last round's AddRoundKey in the same cycle.

Throughput
~~~~~~~~~~

A 1,500-byte CCMP-128 payload is 94 blocks. With B0 and two AAD blocks a lane
needs (94 + 3) x 20 = 1,940 cycles and a few of set-up, about 765 bytes per
1,000 cycles. The specification's limit is 750 per lane.

The table gives the measured rate of both lanes with MPDUs of one length back
to back on three links and no back-pressure (run throughput-01). The length
is the delimiter's, from the MAC header to the FCS, and rates are bytes per
1,000 cycles.

========  ===========  ==============  ===========
Cipher    MPDU bytes   Payload rate    MPDU rate
========  ===========  ==============  ===========
CCMP-128  64           336             1,196
CCMP-128  256          1,210           1,475
CCMP-128  1,500        1,536           1,585
CCMP-128  11,454       795             798
GCMP-256  64           400             2,560
GCMP-256  256          1,828           2,316
GCMP-256  1,500        2,202           2,284
GCMP-256  11,454       1,136           1,141
========  ===========  ==============  ===========

Against the three links' peak of about 1,070 bytes per 1,000 cycles, two
lanes fall short only with CCMP-128 MPDUs of 11,454 bytes. Such an MPDU takes
1,432 of staging's 2,048 words, so the next one cannot be allocated until the
drain has freed it, and one lane works while the other waits. Two MPDUs of up
to about 8,160 bytes fit side by side. Short MPDUs spend most of their cycles
on the nonce, AAD and MIC blocks, so a 64-byte MPDU carries only 336 (CCMP-128)
or 400 (GCMP-256) payload bytes per 1,000 cycles.

Staging ports
-------------

Each bank has its own arbiter. Requesters are the ingress (parser) write, the
drain read and one read/write port per lane. The ingress has top priority and
is never refused, so the receive stream never waits on staging bandwidth. The
drain comes next, then the lanes in round-robin order. A bank read takes
place at the end of the grant cycle, and the macro output is registered in the
bank's output register, from which it is steered to the requester.

The drain holds ``req`` and ``addr`` until ``gnt`` (combinational, same
cycle), and a granted read returns ``rvalid`` and ``rdata`` two cycles later.

A lane's port crosses the die, so it is registered at both ends. The lane
sends a request (``req`` with ``we``, ``addr`` and ``wdata``) for one cycle,
and the staging buffer puts it into the lane's two-entry queue, whose head
takes part in the arbitration. The lane never has more than two requests
waiting for their grants, so the queue cannot overflow. ``gnt`` is a
one-cycle pulse from a register in the cycle after a bank took the lane's
oldest request, and a read returns ``rvalid`` and ``rdata`` one cycle after
its ``gnt``. Grants and read data therefore come in the order of the requests.

==================================  =====================================
Lane request sent in cycle t        Without contention
==================================  =====================================
Bank access (write or read)         t + 1
``gnt``                             t + 2
``rvalid`` and ``rdata``            t + 3
==================================  =====================================

A lane can send two requests in consecutive cycles, and a third waits until
it has seen the first ``gnt``. A lane read thus takes one cycle more than a
drain read, and the lane sends each payload block's read one cycle earlier
to keep its 20-cycle block.

Because ingress and drain stream through consecutive words, each uses a bank
at most one cycle in eight at full rate, so every lane request is granted
within a few cycles and none starves.

Two requests can meet on one word only as a lane write-back against a drain
read of the same word. A lane moves ``wb_ptr`` on the ``gnt`` of each write,
when the word is already in the macro, and the drain reads a payload word only
once ``wb_ptr`` has passed it, so the read always follows the write. An
ingress write never meets a lane or drain access of the same word, because
lanes and the drain read only before ``wr_ptr``, and the parser allocates only
space the drain has freed.

Each bank's SRAM clock is gated (``rxsec_clock_gate``) and runs only in cycles
in which the bank is accessed.

Drain
-----

The drain serves tags in order. For the head tag it waits for ``info_valid``,
then streams the header region's MAC header bytes (``hdr_bytes``, skipping the
8-byte CCMP or GCMP header) and the payload (``body_bytes``) as packed beats.
It reads a header word once it lies before ``wr_ptr``. It reads a payload word
of a decrypted MPDU once it lies before the lane's ``wb_ptr``, or at once if
the lane has already reported the tag's verdict; that of any other MPDU once it
lies before ``wr_ptr``. It holds the last beat until the verdict is known
(``info_end`` and, for a decrypted MPDU, the lane's ``done``). The drain keeps
the lanes' verdicts by tag.

Once the last beat has been accepted, or at once for an MPDU with no
plaintext, the drain offers the completion to the reorder stage
(``cmpl_desc`` with the descriptor fields of the interface specification, the
reorder-owned bits 77:78 and 120 to 123 at 0), then moves ``free_ptr`` to
``end_ptr`` and frees the tag. Completions therefore reach the reorder stage in
arrival order, and no descriptor leaves before its plaintext.

Reorder and replay
------------------

The rules seen at the ports are in the interface specification. Inside, the
reorder stage keeps, for each of the four sessions, WinStart, 128 slot-valid
bits and a hole timer. Held descriptors are stored in the reorder SRAMs
(``rxsec_sram_256x128``): sessions 0 and 1 in the first, 2 and 3 in the
second, row {session bit 0, SN mod 128}. The SRAMs are single-port, so a
completion writing a slot and a release reading one take turns.

A window move request (BAR, hole timeout, install flush, session end) records
``arrival_next`` when it is made and is carried out once the completions
received reach that count. Completions that arrive meanwhile are handled in
order, before the move.

Releases go to the replay check one at a time. The replay check reads the PN
counter row {context, class} of the PN SRAM (``rxsec_sram_256x64``, PN in bits
[47:0]), registers the macro output, then compares and writes the row. A
checked release therefore takes three cycles and an unchecked one two, so
releases issue at most every other cycle and the next read always sees the
last write. No bypass is needed. Failed, old and duplicate descriptors do not
use the PN SRAM. The install's counter writes (16 rows, the starting PN) take
port cycles between releases, which then stall.

The protocol models (see the model-checking notes) settled these rules, which
the RTL follows:

* A completion that needs a slot waits while a window move is being read out.
  A completion beyond the window starts the move, and is written to its slot
  once the release pointer has reached the new start. Without this, the slot
  that the move still has to read out is overwritten, or the moving MPDU is
  released ahead of earlier ones.
* A key install waits for every descriptor of its context that has left its
  slot and not yet been checked against its counter. The outstanding count of
  a context falls only when a descriptor is accepted on the descriptor stream,
  which covers this.
* After any window move, the held slots from the new start onward are
  released in order.
* A window move request whose count has been reached runs before the next
  completion is taken. A newer request of the same kind for the same session
  replaces one that is still waiting.
* In the slot SRAM a completion write goes before a release read.

A replay of a captured frame more than 2,048 sequence numbers old looks like a
frame beyond the window. Its PN is checked only at release, so it moves the
window. This is the receive rule of the standard, and it is listed as an open
weakness in the design review.

Key install
-----------

``rxsec_regs`` runs the install, in the order of the interface specification,
in the core clock:

1. Set ``hold_ctx[c]`` and clear the context's installed flag. The parser
   holds any MPDU of context c that it has not yet allocated.
2. Wait at least two cycles, then until the context's outstanding count is 0,
   with ``flush_req`` high for context c. The count rises at each
   ``ctx_inc_valid`` (a decrypted MPDU allocated) and falls at each
   ``ctx_dec_valid`` (its descriptor accepted on the descriptor stream).
3. Start the key schedule and wait for ``ks_done``.
4. Write the starting PN through the replay check (``pn_init_valid``) and wait
   for ``pn_init_done``.
5. Set the context's installed flag and cipher, and clear ``hold_ctx[c]``.

The key schedule expands the key (AES-128 or AES-256 as FIPS 197, section 5.2)
and writes round keys 0 to 10 or 0 to 14 into every lane's copy at once, one
row a cycle, through a pipelined broadcast bus. For GCMP-256 it then computes
H = AES-256(K, 0^128) and writes it to row 16c+15. For CCMP-128 row 16c+15 is
written as zero.

Register port crossing
----------------------

The register port runs on ``reg_clk`` and the registers live in the core
clock. An access crosses by a toggle handshake: the register side toggles a
request bit and holds address, data and direction stable; the core side
synchronizes the toggle (``rxsec_sync``), performs the access, captures read
data and toggles an acknowledge bit, which the register side synchronizes and
turns into the one-cycle ``reg_ack``. Address, data and read data are held
stable while they are sampled in the other domain, so they need no
synchronizer.

Each reset is synchronized into the other domain, and either one clears both
toggles. ``reg_ack`` is blocked by the synchronized core reset taken before
its distribution register, and the synchronized acknowledge passes two more
``reg_clk`` stages, so the block always acts before a cleared toggle can match
a pending request. A reset of one domain alone thus never gives a false
acknowledge and never replays the last access.

Resets
------

Each reset port is synchronized by ``rxsec_sync`` in its own clock and
distributed through one register at the top and one in each unit. The minimum
reset length of 20 ns (4 ``reg_clk`` cycles) covers two synchronizer stages,
the distribution registers and one edge in the slower clock, and both clocks
must run during reset.

Scan and clock gates
--------------------

The block has full scan in 16 chains that differ in length by at most one
flop. The chains are stitched by the flow. A ``DLLx1`` lockup latch joins a
``reg_clk`` flop to a following ``clk`` flop in a chain. The clock gates
(``rxsec_clock_gate``) are on each lane (enabled while the lane is busy, is
being issued a job, or takes a key write) and on each staging bank's SRAM
clock, with ``scan_en`` as test enable.

RTL conventions
---------------

Every unit resets synchronously from its own registered copy of ``rst``. Kit
cells and macros appear only inside the four wrappers. A part-select that is
written takes a constant base. The mutant check reads a variable-base write as
a select at a negative offset, which Verilator evaluates wrongly, so its
simulation of the RTL would differ from the RTL. Assertions wait for the first
reset, because a four-state simulation starts with the reset unknown.

RTL freeze
----------

The RTL is frozen as of commit a6a7cfc, after the first whole sign-off run of
the routed design passed every function and logic check (bench, coverage,
mutants, gate simulation, equivalence, structure and crossings) and met
timing. A later RTL change needs a reason from a report, a review or a failing
test, and goes through the same runs again.

Changes after the freeze:

* The lane's two staging-return assertions wait for the first reset. Under
  Verilator's random initial values ``rst_q`` could read 0 before any reset,
  and the assertions then fired on random state. They still check from the
  first cycle after the reset. Synthesis gives the same netlist as before.
* Two comments on constant part-selects now name the mutant check instead of
  a tool. The netlist is unchanged.
