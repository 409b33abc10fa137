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

===========================  =======================  ==========================
Unit                         Module                   Instance
===========================  =======================  ==========================
Delimiter scanner            rxsec_delimiter_scanner  ``u_scanner``
Header parser                rxsec_header_parser      ``u_parser``
Staging buffer               rxsec_staging            ``u_staging``
Crypto lane (x ``LANES``)    rxsec_lane               ``g_lane[i].u_lane``
Key schedule                 rxsec_key_schedule       ``u_key_schedule``
Drain                        rxsec_drain              ``u_drain``
Reorder                      rxsec_reorder            ``u_reorder``
Replay check                 rxsec_replay             ``u_replay``
Registers                    rxsec_regs               ``u_regs``
===========================  =======================  ==========================

``LANES`` is a parameter of the top (2 to 5, default 2, the value built).
``rxsec_s32`` instantiates ``rxsec`` as ``u_rxsec`` with two lanes and passes
no parameter.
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

A core reset clears the input buffer, the decode stage and the record queue,
closes no MPDU and sets the walk to the start of a packet, as ``rx_tlast``
does. The scanner does not drop beats up to the next ``rx_tlast``. It cannot
tell a fresh packet from the rest of one that the reset cut, so it takes the
first beat after the reset as a packet's first, loads the link from it and
searches from its first word. The interface specification (Resets) therefore
asks the source to restart at a packet boundary. Run resets-r13-01 reset the
core after 8 beats of a 64-beat packet whose MPDU carries a whole subframe in
its payload, at byte 128 of the packet, and then sent the other 56 beats. The
block gave that subframe's 70-byte MPDU with ``good``, and nothing else. The
same packet without the reset gave the outer MPDU alone.

Staging layout
--------------

Staging holds ``STAGING_BANKS`` banks of 256 words of 64 bits. The bank count
comes from the configuration package ``rxsec_config``: eight banks (2,048
words, 16 KB) in ``rxsec`` and sixteen (4,096 words, 32 KB) in the derivative
``rxsec_s32``. The low word address bits select the bank (bits [2:0] in
``rxsec``, [3:0] in ``rxsec_s32``) and the rest the row, so a 16-byte block is
two adjacent words in an even and an odd bank. Pointers into staging are the
word address and a wrap bit, 12 bits wide in ``rxsec`` and 13 in
``rxsec_s32``. The buffer is circular: the parser allocates at the ``wr_ptr``
side and the drain frees at ``free_ptr`` (see Allocation).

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
(``wr_ptr - base_ptr``), both modulo twice the staging size. The parser issues
a job only once the header region is written, so a lane can use
``payload_ptr`` as its base.

Allocation
~~~~~~~~~~

The parser writes one MPDU at a time. The next MPDU's region starts where the
region of the one before it ends (its ``end_ptr``), and staging is in use from
``free_ptr`` up to the word that the writer writes next. The drain frees a
whole region at once, when the MPDU's completion is taken, by moving
``free_ptr`` to its ``end_ptr``.

Before the first word of an MPDU only the delimiter length L is known, so the
parser sizes the MPDU at its worst case, W = 2 (floor(L / 16) + 3) words if L
mod 16 is above 4, else 2 (floor(L / 16) + 2). W covers every layout of
Staging layout, and is 1,436 words for the longest valid MPDU (11,454 bytes).
W is worked out only for valid lengths (14 to 11,454). A length-error
record takes a tag and no words, so it skips the start and room checks and
waits only for a tag, in both designs and with ``EARLY_START`` on or off.

Both designs start an MPDU early, as ``EARLY_START`` in the configuration
package selects. The parser starts an MPDU once the smaller of W and the start
window is free. The window is ``START_WORDS`` in the configuration package, 64
words in ``rxsec`` and 256 in ``rxsec_s32`` (see Throughput for the choice).
The parser copies the first four words while the header is decoded, allocates
the MPDU's tag and table entry before word 4, and then writes each later word
only in a cycle after one in which fewer than S - 1 words were in use, S being
the staging size (2,048 words in ``rxsec``, 4,096 in ``rxsec_s32``). The room
check is registered from the previous cycle's pointers, before that cycle's
own write, so it asks for one word more than the write needs. Back-to-back
writes therefore fill staging to its last word, and the writer then waits word
by word until the drain frees the oldest region. After a cycle without a
write, such as a receive gap or a beat that holds only a delimiter, the writer
can stop with one word still free, and it goes on after the next free. The
start check and the tag count are registered too. After ``free_ptr`` moves,
the writer can write in the next cycle (in the second one after a tag is
freed), and ``rx_tready`` rises two cycles after that write (interface
specification, Timing).

The early start needs one MPDU of the largest size to fit in staging alone,
so the parser stops at elaboration when ``EARLY_START`` is set and staging
holds fewer than 1,436 words. Release 1.2 of ``rxsec`` started an MPDU only
once all W words were free, and then never waited for space.

In ``rxsec``, CCMP-128 MPDUs of 11,454 bytes back to back take regions of
1,434 words each (6 for the headers, 1,426 for the payload and 2 for the
MIC):

1. The first lands whole in words 0 to 1,433, and its job goes to lane 0.
2. The second starts at once, because 614 words are free, and its job goes to
   lane 1 as soon as its header region is written. It lands 614 words, which
   fills staging to its last word, and then waits word by word. Lane 1
   decrypts those 614 words and then waits for the rest.
3. When the drain frees the first, the second's other 820 words land. The
   third then starts on the 614 words that are free, lands them and waits for
   the second's free, and its job goes to lane 0.

Every later MPDU repeats step 3, so one MPDU leaves every 8,222 cycles, where
release 1.2 took 14,342 (runs throughput-r13-01 and throughput-01). In
``rxsec_s32`` the first two such MPDUs land whole (2,868 words), and the third
starts, lands 1,228 words and waits word by word for the first's free while
its job waits for a lane.

The parser also stalls with all 16 tags in use (see MPDU table). While the
writer waits, its four-beat queue fills, then the scanner's, and
``rx_tready`` falls (interface specification, Timing). The table gives the
cases, with CCMP-128 MPDUs of 11,454 bytes (regions of 1,434 words, W =
1,436) and of 1,500 bytes (regions of 190 words, W = 192), and both outputs
ready unless the case says otherwise.

=========================================  ===================================  ===================================
Case                                       ``rxsec``                            ``rxsec_s32``
=========================================  ===================================  ===================================
First 11,454-byte MPDU, staging empty      starts and lands whole, job to       starts and lands whole, job to
                                           lane 0                               lane 0
Second one, first in lane 0                starts, job to lane 1, lands 614     starts and lands whole, job to
                                           words, then waits word by word for   lane 1
                                           the first's free
Third one                                  waits until the second has landed    starts with both ahead in the
                                           whole after the first's free, then   lanes, lands 1,228 words, then
                                           starts, lands 614 words and waits    waits word by word for the first's
                                           for the second's free                free, and its job waits for a lane
A 1,500-byte MPDU behind one that waits    waits until that MPDU has landed     waits until that MPDU has landed
word by word                               whole                                whole
1,500-byte MPDU, 100 words free            starts (64 words needed), then       waits (192 words needed)
                                           waits word by word
1,500-byte MPDU, 300 words free            starts                               starts
11,454-byte MPDU, 300 words free           starts, then waits word by word      starts, then waits word by word
11,454-byte MPDU behind an 11,454-byte     starts with 254 words free (64       starts and lands whole (2,302
and a 2,862-byte one, none freed yet       needed), lands them, then waits      words free)
                                           word by word
1,500-byte MPDUs, none freed yet           the 11th starts with 148 words       the 17th waits for a tag (3,040
                                           free, lands 148 words and waits      words in use)
                                           word by word
Length-error delimiter, staging full       takes a free tag and no words, with  as ``rxsec``
                                           no start or room check
Staging full, every word in use            the writer stops and writes again    as ``rxsec``
                                           in the cycle after ``free_ptr``
                                           moves
``pt_tready`` or ``desc_ready`` held low   the drain completes nothing, so      as ``rxsec``
                                           nothing is freed, and the writer
                                           waits as long as the output is held
                                           and goes on once it takes beats
11,454-byte MPDU cut short while staging   its zero words up to ``end_ptr``     as ``rxsec``
is full                                    wait for room word by word, as data
                                           words do, and ``rx_tready`` stays
                                           low until the fill ends
Core reset while an MPDU lands word by     pointers, tags and queues return     as ``rxsec``
word                                       to their reset values in the same
                                           cycle in every unit, and that MPDU
                                           and all of staging are dropped
=========================================  ===================================  ===================================

No allocation state can deadlock, for these reasons:

* Every region ahead of the writer is complete. The parser writes one MPDU at
  a time, and an MPDU cut short is filled with zero words up to its
  ``end_ptr``.
* Lanes and the drain read only words before ``wr_ptr``, so their work on the
  regions ahead never waits for the writer. Only the lane that holds the job
  of the MPDU being written waits for words.
* Lanes take jobs in arrival order, and the drain completes and frees in
  arrival order. The oldest region is always the next one freed, and it
  depends on nothing newer than itself.
* One MPDU of the largest size fits in staging alone, so the MPDU being
  written never fills staging by itself. Whenever the writer waits, at least
  one complete region lies ahead of it. The region of an MPDU holds an even
  number of words, two or more (a length-error record takes a tag and no
  words), so one free of it meets the room check. Once every region ahead is
  freed, staging is empty and the start window is free.
* With an output held, the drain cannot complete the oldest MPDU and the wait
  has no bound, but no state is lost. The lanes finish their jobs on
  complete regions meanwhile, and the chain above resumes once the output
  takes beats again.

An MPDU that the writer has started but not allocated holds everything behind
it while a key install holds its context, as in release 1.2. A region may
wrap past the last word while the writer waits on it. Two assertions in the
parser hold the words in use to the staging size and every write to a free
word.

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
that count. Tags are given at allocation, in stream order, so
``arrival_next`` is also where a register request meets the MPDUs (Reorder
and replay).

``hdr_bytes`` is the MAC header length for a decrypted MPDU and 0 otherwise.
``body_bytes`` is the payload length for a decrypted MPDU and the MPDU length
less the FCS otherwise. ``session_candidate`` marks a unicast QoS data frame
with fragment number 0 and More Fragments clear, and an unprotected one only
when its key map entry {link, 0, 0} is valid and that entry's context has no
key and no install of it is running (``ctx_valid`` and ``hold_ctx`` clear) in
the cycle in which the block allocates the frame, which is its place among the
requests. The reorder stage takes the flag as it comes and reads no key state.
``replay_class`` is the TID of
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

MLD addresses
-------------

The parser applies the rule for frames between MLDs (interface specification,
Nonce and AAD) when it builds the lane job. Nothing after it sees the MLD
addresses. The lanes take the nonce and AAD from the job as before, and the
header region in staging, and with it the plaintext stream, keeps the
received addresses.

``rxsec_regs`` holds ``OWN_MLD``, ``AP_MLD`` and one mark per context. Their
writes take effect in the cycle after the access is carried out, from a
registered copy of the write strobe (``mld_write``): the crossing still holds
the access's address and data in that cycle, since it starts the next access
one cycle after this one's done at the earliest. An ``INSTALL`` write sets or
clears the mark of its context in the same way, while the install holds the
context. They are read through a read data register of their own
(``core_rdata_mld``), loaded with the crossing's read data register, which the
crossing ORs into ``reg_rdata``; the block's own read path into
``core_rdata`` is that of release 1.1. The parser keeps its own copy of the two
addresses, loaded from the register block's registers one core cycle later. A
write therefore reaches the copy two core cycles after the access is carried
out, long before its ``reg_ack`` rises, because the acknowledge must still
cross into ``reg_clk``, and the interface's rule for writes in flight rests on
that.

Beside the key map lookup, in the same pipeline stage as its decision, the
parser registers two selects from the mark of the context that the lookup
gives, the group bit of Address 1, the DS bits and the A-MSDU bit. With the
mark set and the group bit clear, the first select takes the MLD addresses for
Address 1 and 2 of the AAD and for Address 2 of the nonce. The A3 select also
needs Address 3 to hold the BSSID, so it is set only when To DS and From DS
are both 0, or in a QoS data frame whose QoS Control bit 7 (A-MSDU present)
is set, whatever its DS bits; in a four-address frame that bit is read after
Address 4. It then takes ``AP_MLD`` for Address 3. Like the lookup, both
selects are made again in every cycle until the MPDU's allocation, so an MPDU
that an install holds at the parser takes the mark that the install wrote. A
key map write takes effect when it is carried out, so it has the same bounds
for MPDUs in flight as a write of the MLD registers (interface
specification, Details).

When the parser allocates the MPDU and loads its lane job, the selects replace
these bytes with the copy's values, octet 0 of each address in the lowest
byte:

=============================  =================  ============
Job bytes                      Received field     Replaced by
=============================  =================  ============
AAD 2 to 7                     Address 1          ``OWN_MLD``
AAD 8 to 13                    Address 2          ``AP_MLD``
AAD 14 to 19, with A3 select   Address 3          ``AP_MLD``
CCMP-128 nonce 1 to 6          Address 2          ``AP_MLD``
GCMP-256 nonce 0 to 5          Address 2          ``AP_MLD``
=============================  =================  ============

The job register takes the copy's value in the allocation cycle, so an MPDU
takes the MLD addresses at its allocation, which output back-pressure can
delay for any time. Each register write changes one register at once, so an
MPDU uses the registers' values after some prefix of the writes, in the order
written. An assertion or testbench check of this prefix property is open
(design review, M4.8). With every mark at 0 neither select is ever set, and
the job is that of release 1.1.

The mark and the key of an MPDU always come from the same install. The install
sets ``hold_ctx[c]`` in the core cycle in which the ``INSTALL`` write is
carried out and writes the mark in the next cycle, at the start of the
install. The installed flag and the cipher are cleared in the cycle of the
write and set at the end of the install. The parser does not allocate an MPDU
of a held context. An MPDU allocated before the hold was therefore built with
the old mark, and it is decrypted with the old round keys, which the install
writes only after the context has drained.
An MPDU allocated after the install was built with the new mark and is
decrypted with the new round keys. No MPDU is allocated with the new mark and
the old key, or the reverse. An assertion of this, and a directed test that
places the ``INSTALL`` write in each cycle around an allocation, are open
(design review, M4.24).

MLD addresses and the standard
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

As secondary sources quote it, IEEE Std 802.11be-2024, 12.5.2.3.3 takes the
MLD MAC addresses in place of the link addresses in the AAD when the MPDU is
an individually addressed Data frame between an AP MLD and a non-AP MLD
associated with it, and the link addresses otherwise. The nonce's Address 2
follows (12.5.2.3.4 for CCMP, 12.5.4.3.4 for GCMP). Release 1.1 used the link
addresses in every frame.

The block's rule was written from those secondary sources, which quote or
implement these subclauses. The standards' own text was not available, and
neither were known-answer vectors from an implementation other than the
project's. The reference model, the RTL and the testbench all follow the
same reading, so their agreement does not show that the reading is the
standard's (design review, M4.1 and M4.4). The same sources give the
amendment's numbers, which are one lower than those of IEEE Std 802.11-2020
for the same procedures (12.5.3.3.3, Construct AAD, and 12.5.3.3.4, Construct
CCM nonce, for CCMP; 12.5.5.3.3, Construct AAD, and 12.5.5.3.4, Construct GCM
nonce, for GCMP). They cite CCMP as 12.5.2 and GCMP as 12.5.4 of IEEE Std
802.11-2024 as well, which would explain the difference. Neither numbering was
checked against the standards' text.

.. list-table:: Cases against the MLD rule
   :header-rows: 1
   :widths: 18 56 26

   * - Case
     - What the block does
     - Against release 1.1
   * - Data from the AP MLD
     - A frame from the AP MLD has To DS 0 and From DS 1. Address 1 is the
       client's link address, Address 2 the AP's and, in a frame that carries
       one MSDU, Address 3 the source address. With its context marked, the
       AAD has ``OWN_MLD``, ``AP_MLD`` and Address 3 as received, and the
       nonce ``AP_MLD``.
     - Release 1.1 gave ``mic_error`` for every such frame on a link whose
       addresses differ from the MLD addresses. An MLD may use one of its
       link addresses as its MLD address, and release 1.1 decrypted only on
       a link whose two addresses both equal the MLD addresses.
   * - A-MSDU from the AP MLD
     - An MPDU that carries an A-MSDU (QoS Control bit 7 set) has the BSSID,
       the AP's link address, in Address 3 also when From DS is 1 (IEEE Std
       802.11-2020, 9.3.2.1). With its context marked, the AAD has
       ``OWN_MLD``, ``AP_MLD`` and ``AP_MLD`` again in place of the BSSID,
       and the nonce ``AP_MLD``.
     - As for data from the AP MLD.
   * - Group addressed frames
     - Address 1 has its group bit set, so the received addresses are used
       whatever the mark. The standard keeps the link addresses for them.
     - No change.
   * - Unmarked context
     - A context installed with ``INSTALL[5]`` = 0 keeps the received
       addresses. That is every key but the pairwise key of a multi-link
       association with an AP MLD: a group key, a key of a legacy AP, or a
       key of an AP of an AP MLD joined without a multi-link setup.
       Release 1.1's host software is unchanged if it writes 0 in that bit,
       which release 1.1 ignored and did not require to be 0.
     - No change.
   * - Other To DS and From DS values
     - The block looks at To DS, From DS and the A-MSDU bit only to choose
       Address 3. It decides that Address 3 holds the BSSID from these bits,
       as the address table gives them, and does not compare values, which
       may differ from the standard's reading (interface specification,
       Nonce and AAD). A marked frame with both DS bits 0 takes ``AP_MLD``
       for Address 3 as well, and so does a marked A-MSDU with To DS alone.
       A data frame between an AP and a non-AP STA has one of the two set
       (IEEE Std 802.11-2020, 9.3.2.1), so a frame with both 0 or with To DS
       alone is not one that the AP MLD sends to the client. Such a frame
       that maps to a marked context fails with ``mic_error``, because it
       was protected with another key. A TDLS data frame (both bits 0) on a
       link whose entry {link, 0, key_id} names the marked context is one of
       them: it is genuine traffic that the block cannot decrypt, and it
       counts in ``CNT_MIC``.
     - The verdict is the same. Release 1.1 also gave ``mic_error``, with
       the received addresses.
   * - Four-address frames
     - With To DS and From DS both 1 the AAD has ``OWN_MLD``, ``AP_MLD``,
       Address 3 (the destination address) and Address 4 (the source
       address) as received, and the nonce ``AP_MLD``. In a four-address
       A-MSDU, Address 3 and Address 4 hold the BSSID (IEEE Std 802.11-2020,
       9.3.2.1): the AAD then has ``AP_MLD`` for Address 3, and Address 4 as
       received, as release 1.2 was defined. Whether the standard replaces
       Address 4 was not settled (design review, M4.5). The AAD of a
       four-address A-MSDU therefore holds a link address.
     - As for data from the AP MLD.
   * - Retransmission on another link
     - The AAD and nonce of a marked frame hold no link address, except
       Address 4 of a four-address A-MSDU (above). A copy that the AP MLD
       sends again on another link, with that link's addresses in its
       header, therefore decrypts there as well, if it keeps its PN. The
       block assumes that it does, which was not checked against the
       standard's text. In a session a copy of a held MPDU is a duplicate
       and a copy of a released one is old. Outside a session the copy fails
       the check at release as a replay and counts in ``CNT_REPLAY``. A copy
       whose first transmission never reached the block is handled as a
       first copy. A captured frame that a third party sends on another link
       is handled alike, because the MIC does not cover the link addresses.
       The host's duplicate detection must key on the context, TID and
       sequence number (interface specification, Nonce and AAD).
     - Release 1.1 gave ``mic_error`` to both copies on a link whose
       addresses differ from the MLD addresses.
   * - Wrong MLD address
     - A marked frame whose transmitter built its AAD or nonce with other
       addresses than the block does fails with ``mic_error``. That happens
       with wrong register values, with a change of the registers that an
       MPDU sees part done, and with a frame that a transmitter other than
       the AP MLD builds. The MPDU counts in ``CNT_MIC``, takes no slot,
       moves no window and writes no counter (design review, R5). The block
       does not check Address 2 against the AP MLD's link addresses, and the
       MIC check stands in for that only for frames that another transmitter
       builds, not for copies of genuine frames.
     - Same verdict as for any MIC failure.
   * - Key install
     - The install holds the context from the ``INSTALL`` write on and sets
       or clears the mark one cycle later. It drains the context first, so
       MPDUs of the old key were built with the old mark. MPDUs of the new
       key, whether held at the parser during the install or arriving after
       it, take the new mark. ``CONTEXT[2]`` reads the new mark from the
       start of the install, while ``CONTEXT[0]`` and ``CONTEXT[1]`` read 0
       until its end.
     - The install now also writes the mark.
   * - Key map writes
     - The MPDU's context, and with it the mark, is the one that the key map
       gives for its allocation, as for the key. A key map write has the
       same bounds for MPDUs in flight as a write of the MLD registers
       (interface specification, Details).
     - No change in the block. The bounds were not stated before.
   * - Register writes in flight
     - An MPDU takes ``OWN_MLD`` and ``AP_MLD`` at its allocation, as the
       values after some prefix of the writes. Which MPDUs see the old or
       the new value is given in the interface specification (Details).
       Writes to these registers do not wait for an install. The host clears
       the key map entries of marked contexts before it writes them
       (interface specification, Association with an AP MLD). If it does
       not, only MPDUs of marked contexts allocated while the writes are in
       flight can fail, with ``mic_error``.
     - New registers.
   * - Fragments
     - A fragment is an individually addressed protected MPDU with its own
       PN, and takes the MLD addresses like any other. Its fragment number
       stays in the AAD's Sequence Control. Fragments are still released in
       arrival order and not reassembled. Fragments of one MSDU can arrive on
       different links, so the host reassembles them by context, TID and
       sequence number.
     - Decrypted where release 1.1 gave ``mic_error``, as for data from the
       AP MLD.
   * - Management frames
     - The block does not decrypt protected management frames
       (``unsupported``), so their addresses are never replaced, and
       whatever rule applies to them is the host's.
     - No change.
   * - Core reset
     - A core reset clears every mark and both addresses, and the block
       behaves as release 1.1 until a marked context is installed. The
       contexts must be installed again after a core reset in any case.
     - No change.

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
in that cycle and lose the read issued beside it. The lane stalls in the next
cycle to read that row again, one cycle for each write, whatever it was doing.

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

The staging buffer drives the lane's ``rvalid`` and ``rdata`` straight from
the bank's output register, so the count starts in the cycle in which the lane
sees the block's second word arrive. The lane issues the block's MAC load in
that same cycle, and its input register takes the word at the end of it, so
from the lane's input register the table gives 22 cycles. The count ends in the
cycle of ``done``, in which the verdict register holds ``done_mic_ok``. In the
cycle trace of run tail-01, a job with a 16-byte payload had the block's
second word in the output register 63 cycles after its issue and ``done`` 86
cycles after it.

Without contention means that neither of these holds:

* A key copy write (``key_we``) falls in a cycle from two cycles before the
  lane sends the read of the last block's first word until three cycles
  before ``done``. The lane has timed that read by then, so the cycle that
  each such write stalls the lane cannot be made up, and the tail takes one
  cycle more for each.
* The received MIC's first word is not yet in staging (not before
  ``wr_ptr``) in the cycle in which the last block leaves staging. The lane
  then waits for the stream to write it, so the tail depends on the stream.

Writes outside that window add nothing. An earlier write stalls the lane
before it times the read, so the read goes out a cycle later and the start
moves with it. A write in the last two cycles before ``done`` stalls the lane
after its last round. The window is taken on the job as it runs, so a write
that lengthens the tail also moves the window's end.

For example, a 16-byte CCMP-128 job that arrived while two key installs were
running (run tail-01) had key copy writes six cycles and one cycle before its
start, after the lane had timed the block's read. The MAC load went two cycles
after the block arrived, and the tail took 25 cycles. The key schedule's
writes are at least five cycles apart (Key install), so at most four writes
of one install fall in a window, and such a job takes at most 27 cycles.

Waits at the staging banks are not contention for this count. A wait for the
last block's words only moves the start, since the lane loads the block in the
cycle in which its second word arrives. After the start the lane still reads
the MIC and writes back the block's two words. Without waits these are done 16
and 13 cycles before the last rounds need them, so only longer bank waits could
lengthen the tail.

The testbench's tail monitor counts between the same two cycles. It holds
every CCMP-128 job without contention to the table's 23 cycles, and every job
whose only contention is key copy writes to 23 cycles and one per write
(verification document, Timing figures; runs tail-01 and tail-02).

Throughput
~~~~~~~~~~

A 1,500-byte CCMP-128 payload is 94 blocks. With B0 and two AAD blocks a lane
needs (94 + 3) x 20 = 1,940 cycles and a few of set-up, about 765 bytes per
1,000 cycles. The specification's limit is 750 per lane.

The table gives the measured rate of both lanes with MPDUs back to back on
three links and no back-pressure (``rxsec`` 1.3: run throughput-r13-03;
release 1.2: run throughput-01, and maxmpdu-01 for the mixed lengths;
``rxsec_s32``: run maxmpdu-01, and throughput-r13-03 for the alternating
case). The length is the delimiter's, from the MAC header to the FCS, and
rates are bytes per 1,000 cycles. The mixed case repeats CCMP-128 MPDUs of
11,454, 64, 1,500, 256, 4,000, 11,454, 700 and 64 bytes, 3,878 bytes on
average over the measured window. The alternating case repeats 11,454 and
2,862 bytes.

========  ===========  ============  ============  ============  ==============
Cipher    MPDU bytes   Payload       MPDU rate,    Payload       Payload rate,
                       rate,         ``rxsec``     rate,         ``rxsec_s32``
                       ``rxsec``     1.3           release 1.2
                       1.3
========  ===========  ============  ============  ============  ==============
CCMP-128  64           336           1,196         336           336
CCMP-128  256          1,210         1,475         1,210         1,210
CCMP-128  1,500        1,536         1,585         1,536         1,538
CCMP-128  11,454       1,387         1,393         795           1,591
CCMP-128  mixed        1,211         1,225         1,002         1,561
CCMP-128  alternating  1,202         1,210         not run       1,512
GCMP-256  64           400           2,560         400           400
GCMP-256  256          1,828         2,316         1,828         1,828
GCMP-256  1,500        2,202         2,284         2,202         2,202
GCMP-256  11,454       1,985         1,994         1,136         2,275
========  ===========  ============  ============  ============  ==============

Against the three links' peak of about 1,067 bytes per 1,000 cycles, two lanes
of ``rxsec`` 1.3 keep up in every case of the table, with 1,393 MPDU bytes for
CCMP-128 MPDUs of 11,454 bytes. Release 1.2 fell short there (798 MPDU bytes).
Such an MPDU takes 1,434 of staging's 2,048 words, so with the whole worst
case needed at the start the next one waited for its free, and one lane worked
while the other waited. With the early start the next one lands 614 words and
its lane decrypts them meanwhile, so the lanes hold a job 92% of the time and
an MPDU leaves every 8,222 cycles instead of 14,342 (see Allocation). In
``rxsec_s32`` two of the longest MPDUs fit, and a third starts to land, so
both lanes stay busy (99% of the cycles) and the rate doubles. Up to 1,500
bytes the lanes set the rate, and the figures of the three columns agree
within 2 bytes. Short MPDUs spend most of their cycles on the nonce, AAD and
MIC blocks, so a 64-byte MPDU carries only 336 (CCMP-128) or 400 (GCMP-256)
payload bytes per 1,000 cycles.

The start window decides the rate when a longest MPDU is followed by a
medium one. After an 11,454-byte MPDU 614 words are free, and a medium MPDU
that lands whole can leave fewer free than the window. The next longest MPDU
then waits for the first one's free, the second lane idles once the medium
job ends, and the pair takes one longest MPDU's lane time (about 14,340
cycles). With a window of 256 words, CCMP-128 MPDUs alternating 11,454 and
2,862 bytes (regions of 1,434 and 360 words, 254 words left) gave 998 MPDU
bytes per 1,000 cycles, below the peak (run throughput-r13-02). A sweep of
the second length from 2,000 to 5,000 bytes in steps of 100 (run
window-sweep-01) fell below the peak from 2,900 to 3,800 bytes with 256
words. With 128 words every step stayed above, but by only 2 bytes at 3,900,
and four MPDUs of 943 bytes in place of the medium one gave 1,052. Windows of
64 words and less kept every step at 1,104 or more, and four MPDUs of 1,071
bytes, the first such split that blocks a window of 64, gave 1,087.
``rxsec`` therefore starts an MPDU in a window of 64 words, so the pair
blocks only when the medium MPDUs take more than 550 words, which carry
enough bytes to stay above the peak. A window of 64 words still holds the
header region and the first payload blocks, and every later word waits for
room in any case. A smaller window lets more of staging lie ahead of a
stalled writer, and each word less raises the derived receive-stall bound by
5 cycles (interface specification, Timing). ``rxsec_s32`` keeps 256 words, since
its staging holds two longest MPDUs and its released netlist must not change.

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
at most one cycle in eight at full rate (one in sixteen in ``rxsec_s32``), so every lane request is granted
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

A window move request (BAR, hole timeout, install flush, session start or
end) records ``arrival_next`` when it is made and is carried out once the
completions received reach that count. Completions that arrive meanwhile are
handled in order, before the move. A write makes its request in the cycle
after the register block carries it out, with ``bar_valid``, ``sess_start``
or ``sess_stop``, or the rise of ``flush_req`` for an install. A hole timeout
makes it in the cycle in which the timer fires. An MPDU allocated in an
earlier cycle is in the count and comes before the request, and one allocated
in that cycle or later comes after it. The parser allocates an MPDU before
writing its fourth word, once the header is decoded and the start window, a
tag, a lane and any install hold allow, so the allocation can follow the
MPDU's first accepted beat by any time. It always comes before the MPDU's
first plaintext beat. A write's request follows the rise of its ``reg_req``
by at least one ``reg_clk`` edge and the core side of the crossing, and its
``reg_ack`` rises at the fifth ``reg_clk`` edge after the access is carried
out at the earliest. These give the interface's bounds (interface
specification, Details). In run resets-r13-01, with a 70-byte unprotected
MPDU and a ``BAR0`` write, ``reg_ack`` rose 29.0 ns after ``reg_req``. The
MPDU came first in every play in which its first byte was accepted 0.10 ns or
more before ``reg_req`` rose, and the move in every play from 0.48 ns after.
The allocation therefore followed the first byte by about as long as the
request followed ``reg_req``.

Requests from the register block wait in a queue of eight, in the order they
were made. A hole timeout waits beside the queue, one per session, with the
number of requests queued before it fired, and runs once its own count is
reached and those requests have run. So every session's requests run in the
order they were made. A ``BAR``, ``SESSION`` or ``INSTALL`` write that finds
the queue full is held without ``reg_ack`` until a request has run. Only
completions empty the queue, so the data path never waits for the register
port. Eight is two requests for each session, more than the host's ordinary
use (a BAR for each block-ack request, a session start or end, a re-key)
queues while at most 16 MPDUs are ahead of a request.

Releases go to the replay check one at a time. The replay check reads the PN
counter row {context, class} of the PN SRAM (``rxsec_sram_256x64``, PN in bits
[47:0]), registers the macro output, then compares and writes the row. A
checked release therefore takes three cycles and an unchecked one two, so
releases issue at most every other cycle and the next read always sees the
last write. No bypass is needed. Failed, old and duplicate descriptors, and
those that arrive with ``replay`` already set, do not use the PN SRAM. The
install's counter writes (16 rows, the starting PN) take port cycles between
releases, which then stall.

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
  completion is taken. A release from a session's window drops the session's
  hole timeout if it has fired and not yet run, because the hole it timed has
  moved.
* In the slot SRAM a completion write goes before a release read.

Early replay check
~~~~~~~~~~~~~~~~~~

A good decrypted session MPDU has its PN checked twice, once before it takes
part in its window and again at release. The early check keeps a frame whose
PN is not above the counter, such as a captured copy of a frame already
released, out of the window (design review, M3). The check at release is that
of release 1.0.

The engine handles a completion in three states: MATCH finds its session,
WINDOW looks up its slot and DECIDE acts on the lookup. Every completion that
matches a session and was decrypted waits in WINDOW for its probe, whatever
its lookup gives. The probe starts once the release register is empty and the
replay check is idle, that is with its input register empty, no check reading
or writing the PN SRAM and no counter install pending or writing. Every
descriptor released before the completion has then written its counter, so
the probe needs no bypass. The probe reads row {context, class} through the
replay check's port (READ), compares the PN with the macro output in the next
cycle and registers the result (COMPARE). The engine moves on to DECIDE in the
cycle after, so WINDOW lasts at least four cycles instead of one. It lasts
longer while the descriptor stream is back-pressured, because the releases
ahead of the completion must first pass their own check. The replay check
keeps at most one checked descriptor that the stream has not accepted, so
with ``desc_ready`` low the engine stops at the next decrypted session
completion once two released descriptors wait. An install made pending during
a probe writes its first row no earlier than the COMPARE cycle, after the
macro has given the probe's row, so the two never meet at the port. Every
completion of a context is counted outstanding until its descriptor leaves, so
an install of the completion's own context is never among them.

A failed probe counts where the lookup gives d = 0, a free slot or d from 128
to 2,047. The decision then reads as an MPDU behind the window, so the
completion leaves at once by the old branch, with ``replay`` set in place of
``old``. The branch writes no slot, moves no window and restarts no hole
timer. The branch is taken from the registered lookup, which the wait in
WINDOW has made current, so the forcing adds one gate to the lookup's paths.
A completion whose lookup gives a held slot or d >= 2048 leaves as
``duplicate`` or ``old`` whatever the probe found, so the probe's result is
ignored for it. A completion that moves the window returns to WINDOW once the
move has been read out, and is placed with the result it already has, without
a second probe.

The replay check passes a descriptor that arrives with ``replay`` set
without reading or writing a counter, as it does an old or duplicate one.

An install of the completion's own context cannot write its counters between
the probe and the release. The install waits until the context's outstanding
count is 0, and the completion is counted from its allocation until its
descriptor is accepted on the descriptor stream. An install of another
context writes other rows, so the probe only waits for the port.

A core reset clears the probe. Its phase register resets to idle, and its
result register is cleared in every cycle in which the engine is in neither
WINDOW nor DECIDE, so no result outlives its completion. The flag that marks
a completion as probed is cleared in MATCH.

Early check and the standard's receive order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

IEEE Std 802.11-2020 detects replays with one counter per TID for each key
(12.5.3.4.4 for CCMP, 12.5.5.4.4 for GCMP), and it reorders the MSDUs of a
block ack agreement (10.25.6.6) before it detects replays. Release 1.0 kept
that order. The block now departs from it, because it also checks a session
MPDU's PN before the MPDU takes part in the window. In the standard's order a
captured frame acts on the window before its PN is looked at (10.25.6.6.2).
It takes a free slot, so that the genuine MPDU of that sequence number is
later discarded as a duplicate. At WinStart it moves the start past the
genuine MPDU, and ahead of the window it moves the window.

CCMP and GCMP mask the Sequence Number subfield in the AAD (12.5.3.3.3 for
CCMP, 12.5.5.3.3 for GCMP), so a captured frame can be resent with any
sequence number and its MIC still holds. The early check stops such a frame
when its PN is not above the counter. That covers every frame already
released, and any frame with a PN at or below that of a released one. A
captured frame that has not been released yet, because it is held in the
window or has not reached the block, has a PN above the counter. Resent with
another sequence number, it passes the early check and acts on the window as
it can at the standard's receiver. At most one of the two copies is then
usable, but the window has already acted on the forged one. This part of M3
stays open.

Two facts show what the early check can reject.

* The counter of a context and class only grows while an MPDU of that context
  is in the block. A release writes it only with a greater PN, an install of
  the context waits for the MPDU to leave, and the probe sees every earlier
  write. An MPDU that fails the early check would therefore fail the check at
  release in this block too.
* A genuine session MPDU that is neither old nor a duplicate has a higher PN
  than every session MPDU of its class released before it. The transmitter
  increments the PN for every MPDU and never repeats it under one temporal
  key (12.5.3.3.2 for CCMP, 12.5.5.3.2 for GCMP). It must not reorder frames
  within one replay counter (12.5.3.4.4), so it assigns the sequence numbers
  and PNs of a TID in the same order. Sequence numbers compare modulo 4,096,
  so that order can be read from them only within the 128-MPDU window, which
  bounds the MPDUs that the transmitter has outstanding (the host grants a
  buffer size of at most 128). A released session
  MPDU lies behind WinStart. Had the transmitter assigned the genuine MPDU
  before a released one, both would lie within one window, and the genuine
  MPDU would lie less than 128 behind WinStart, which makes it old.

A genuine MPDU therefore fails the early check only when a frame of the same
context and class, with a PN not below the MPDU's, was released outside its
session before the MPDU's decision. These frames are:

* MPDUs of the agreement that arrive before the host writes ``SESSION`` (the
  session start race)
* fragments of the session's TID, which a transmitter sends under the
  agreement only with HE dynamic fragmentation
* for a session on TID 15, the context's non-QoS data frames

Without such frames the early check rejects no MPDU that the standard
accepts. With them, a genuine MPDU that fails at d = 0 or in a free slot
leaves a hole. Its originator will not fill it, since the link has
acknowledged the MPDU, so only a hole timeout, a ``BAR`` write or a later MPDU
beyond the window clears it. With ``HOLE_TIMEOUT`` at 0, its reset value, only
the last two do. The integration notes give the host's rules that keep these
frames away and clear the holes. The block's other departures from the
standard's receiver, the hole timeout (which the standard does not define)
and fragments released in arrival order, are those of release 1.0.

.. list-table:: Cases against the early check
   :header-rows: 1
   :widths: 18 56 26

   * - Case
     - What the block does
     - Against release 1.0
   * - Fragments released at once
     - A fragment (fragment number not 0, or More Fragments set) is not a
       session MPDU. It leaves in arrival order and writes the counter of its
       TID at release, so a session MPDU decided after it is probed against
       that value. IEEE Std 802.11-2020, 10.2.6 forbids fragmenting an MSDU
       sent under an HT-immediate block ack agreement, so a fragment of the
       session's TID is expected only from a transmitter that uses HE dynamic
       fragmentation under the agreement. The standard's receiver then
       reorders the fragment with the session. The block does not, so the
       fragment's sequence number stays a hole in the window.
     - A session MPDU with a PN below that of an earlier fragment fails early
       instead of at release, and at d = 0 or in a free slot it leaves a hole
       (see below). The fragment's own hole is there in release 1.0 too.
   * - Session start and end
     - A ``SESSION`` write takes effect once every MPDU allocated before it
       has completed (interface specification, Details). MPDUs of the
       agreement that arrive earlier are released outside the session in
       arrival order and write the counter of their TID, and their sequence
       numbers are never filled in the window. A session MPDU decided later
       with a PN not above theirs fails early. It is a retransmitted copy of
       one of them, or an MPDU assigned before one of them that arrives after
       it. A session end releases the held MPDUs
       with ``flushed``, checked at release, and the MPDUs of the TID that
       follow are outside the session.
     - The holes of the MPDUs released before the ``SESSION`` write are there
       in release 1.0 too. Only a retransmitted copy of one of them at d = 0
       changes. Release 1.0 released it with ``replay`` and moved WinStart
       past it. The block releases it at once and the hole stays.
   * - Block-ack request
     - A BAR moves the window as in 10.25.6.6.3, but only once every MPDU
       allocated before it has been handled, never during a probe. The MPDUs
       that it releases are checked at release. A later MPDU behind the new
       start is old, and its probe result is ignored. Every other later MPDU
       was assigned by the transmitter after the released ones, so it has a
       higher PN.
     - No change.
   * - Hole timeout
     - It moves WinStart to the lowest held sequence number and releases the
       run, as a BAR does, with the same argument. An early replay does not
       restart the hole timer.
     - Needed more often. A genuine early failure at d = 0 or in a free slot
       leaves a hole that release 1.0 did not have, and only a timeout, a BAR
       or a later MPDU beyond the window clears it.
   * - Key install
     - An install of the MPDU's own context waits until the context's
       outstanding count is 0, so it cannot write the counters between the
       probe and the release. Its forced window move releases the held MPDUs
       against the old counters. New MPDUs of the context wait at the parser
       until the new counters are written, so a probe never compares a PN of
       one key with a counter of another. An install of another context
       writes other rows.
     - No change.
   * - Frames of the same context and class outside the session
     - MPDUs of the agreement released before the session starts, fragments
       (above) and, for a session on TID 15, the context's non-QoS data
       frames (class 15) write the counter in arrival order. A frame under
       another key writes no counter of the session's context. With Extended
       Key ID a frame of the same link can carry the other Key ID, decrypt
       under that key's own context and write that context's row. A frame
       that maps to the session's context but was protected with another key
       fails its MIC and writes nothing. Which counter a non-QoS data frame
       uses is the block's choice of classes, not a rule of the standard.
     - A session MPDU whose PN is not above such a frame's fails early
       instead of at release, and at d = 0 or in a free slot it leaves a hole
       (see below).
   * - Management frames
     - The block decrypts protected data frames only (interface
       specification, MPDU handling). A management frame is passed through
       without decryption, a protected one with ``unsupported``, so it is
       never checked and never writes a counter. No management frame can
       raise a data class counter.
     - No change.
   * - Retransmissions
     - A retransmission is sent as the same protected MPDU with Retry set,
       which the AAD masks (12.5.3.3.3) so that the MIC still holds. It keeps
       its sequence number and PN. For an individually addressed data frame
       between an AP MLD and a non-AP MLD the AAD and nonce use the MLD
       addresses (IEEE Std 802.11be-2024, 12.5.2.3.3), so a copy sent on
       another link can keep its PN and, with its context marked, decrypts
       there (see MLD addresses). The block assumes that it keeps it, which
       was not checked against the standard's text. A copy of a held MPDU is a
       duplicate and a copy of a released one is old. The probe runs for both,
       and its result is ignored. A copy whose first transmission never
       reached the block is checked as a first copy.
     - No change, except for a copy of an MPDU that failed early (see
       below) or that was released before its session started.
   * - Links
     - A session fed by several links sees its MPDUs in stream order
       (interface specification, Receive stream). An MPDU that the
       transmitter assigned later but that arrives first writes no counter
       when it is held, so the earlier one passes when it arrives. When it
       moves the window, the flush and the run from the new start write
       counters. The earlier MPDU is then old if it lies behind the new
       start. If it lies inside the new window it passes, because every MPDU
       that the move released was assigned before it.
     - No change.
   * - Counter write in the release pipeline
     - The probe waits until the release register and the replay check's
       input register are empty and no check is reading or writing the PN
       SRAM, so every release ahead of the completion has written its counter
       before the probe reads. For d = 0 the probe and the check at release
       read the same value, since nothing is released between them.
     - Cannot happen in this block.

Where the outcome differs from release 1.0:

* A captured frame whose PN is not above the counter no longer takes a slot,
  moves the window or advances WinStart, so the genuine MPDUs keep the
  outcome they would have had without it. Example: session 0 has WinStart
  3,000, holds SN 3,001 to 3,010, and its counter is at PN 5,000. A captured
  frame with SN 900 and PN 40 gives d = 1,996. Release 1.0 moved WinStart to
  773, released the ten held MPDUs with ``flushed``, and then released the
  genuine SN 3,000 as ``old``. The block now releases the captured frame at
  once with ``replay``, and the genuine SN 3,000 later leaves in sequence,
  followed by the ten held ones. The held SN 3,005 (PN 5,006), captured and
  resent as SN 900, passes the early check and moves the window as in
  release 1.0.
* A genuine MPDU that fails early, because a frame released outside its
  session raised the counter, keeps its ``replay`` verdict but no longer
  fills its slot or advances WinStart. At d = 0 or in a free slot it leaves a
  hole that its originator will not fill, since the link has acknowledged the
  MPDU. The MPDUs held after the hole wait for a hole timeout, a BAR or a
  window move, where release 1.0 released them in the run that the failing
  MPDU joined. With ``HOLE_TIMEOUT`` at 0 only a BAR or a later MPDU beyond
  the window releases them. If more frames outside the session with higher
  PNs are released during the wait, held MPDUs that release 1.0 delivered now
  fail at release as replays. Beyond the window, the failing MPDU no longer
  moves it, and the held MPDUs wait for the next move.
* A retransmission of such an MPDU fails early again, with ``replay``, where
  release 1.0 gave ``old`` or ``duplicate``. Neither is usable, but it counts
  in ``CNT_REPLAY`` instead of ``CNT_WINDOW``.

Key install
-----------

``rxsec_regs`` runs the install, in the order of the interface specification,
in the core clock:

1. Set ``hold_ctx[c]``, in the core cycle in which the ``INSTALL`` write is
   carried out, and clear the context's installed flag. The parser holds any
   MPDU of context c that it has not yet allocated. One cycle after the hold,
   write the context's mark from ``INSTALL[5]`` (see MLD addresses).
2. Wait at least two cycles, then until the context's outstanding count is 0,
   with ``flush_req`` high for context c. The count rises at each
   ``ctx_inc_valid`` (a decrypted MPDU allocated) and falls at each
   ``ctx_dec_valid`` (its descriptor accepted on the descriptor stream).
3. Start the key schedule and wait for ``ks_done``.
4. Write the starting PN through the replay check (``pn_init_valid``) and wait
   for ``pn_init_done``.
5. Set the context's installed flag and cipher, and clear ``hold_ctx[c]``.

The key schedule expands the key (AES-128 or AES-256 as FIPS 197, section 5.2)
and writes round keys 0 to 10 or 0 to 14 into every lane's copy at once. For
GCMP-256 it also computes H = AES-256(K, 0^128) and writes it to row 16c+15.
For CCMP-128 row 16c+15 is written as zero.

The write port (``key_we``, ``key_addr``, ``key_wdata``) leaves the key
schedule's output register and reaches every lane's key copy with no register
between, so every lane takes a write in the same cycle and stalls in the
next. Round key 0 is written in the cycle after the key schedule starts. A
round of the expansion takes nine cycles, and each further round key is
written as its round ends:

=====================================  ============================================
Row                                    Written, in cycles after round key 0
=====================================  ============================================
Round key 0                            0
Round key r, from 1 on                 5 + 9 (r - 1)
Row 16c+15                             5 after the last round key: 91 for
                                       CCMP-128 (12 rows), 127 for GCMP-256
                                       (16 rows)
=====================================  ============================================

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

A register port reset clears the request toggle one ``reg_clk`` edge after it
reaches the register side, and the cleared toggle reaches the core side up to
four ``clk`` periods later. The crossing counts on the core side still
tracking then, two ``reg_clk`` periods after the reset reached the register
side, so the ``reg_clk`` period must be more than four ``clk`` periods.

Resets
------

Each reset port is synchronized by ``rxsec_sync`` in its own clock and
distributed through one register at the top and one in each unit. The minimum
reset length of 20 ns (4 ``reg_clk`` cycles) covers two synchronizer stages,
the distribution registers and one edge in the slower clock, and both clocks
must run during reset. It holds for ``reg_clk`` from 200 MHz up to the
crossing's limit of four ``clk`` periods (337 MHz at 1.35 GHz).

Scan and clock gates
--------------------

The block has full scan in 16 chains of 867 or 868 flops, which differ in
length by at most one flop. The chains are stitched by the flow. A ``DLLx1``
lockup latch joins a ``reg_clk`` flop to a following ``clk`` flop in a chain.
The clock gates (``rxsec_clock_gate``) are on each lane (enabled while the
lane is busy, is being issued a job, or takes a key write) and on each staging
bank's SRAM clock, with ``scan_en`` as test enable.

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
* The early replay check, for the design review's M3 and the testbench
  scenario of a replayed frame (run m3-01), which fails on the frozen RTL. The
  reorder stage probes the PN counter for every decrypted session MPDU before
  it takes part in its window, and the replay check passes a descriptor
  already marked ``replay``. The change is made as a functional ECO on release
  1.0's routed layout. The RTL of release 1.0 is kept beside the current RTL,
  so that the flow rebuilds that layout before the ECO.
* The MLD addresses in the AAD and nonce of release 1.2, for the design
  review's M4 and the bench run ``mld``, which fails on release 1.1's RTL (run
  mld-01). The register block gains ``OWN_MLD``, ``AP_MLD``, a mark for each
  context and the fields ``INSTALL[5]`` and ``CONTEXT[2]``. The parser gains
  the copy of the two addresses and the registered selects that replace the
  addresses of the lane job (see MLD addresses). The change is made as a
  functional ECO, as the early replay check was. It adds 243 registers. They
  and release 1.1's five registers, which were not on the scan chains, joined
  the 16 chains in groups of 15 or 16 flops, so the chains now hold 867 or
  868 flops (852 or 853 before) and still differ by at most one flop. ``mld``
  passes on the release 1.2 RTL. The texts of the change went through a
  review of their own, which saw the requirements and the changed texts
  only, and its findings and their outcomes are recorded in the design review
  (Review of the release 1.2 texts).
* The early start in ``rxsec``'s staging, release 1.3, for the design
  review's M5.2 and run early-start-01, in which a copy of the RTL with the
  early start on gave 1,387 payload bytes per 1,000 cycles with 11,454-byte
  CCMP-128 MPDUs against release 1.2's 795. ``EARLY_START`` moved from the
  parser, where the bank count set it, into the configuration package, and is
  on in both designs. ``rxsec``'s parser gains the start window and the
  registered room check (see Allocation). No port, register or field
  changes. Run throughput-r13-01 measured the release 1.3 RTL.
* The start window of release 1.3, for the design review's M6.1 and the
  throughput case ``ccmp128_alternate``, which fails on the first release 1.3
  RTL (998 MPDU bytes per 1,000 cycles against 1,067, run throughput-r13-02).
  The window moved from the parser into the configuration package as
  ``START_WORDS``, 64 words in ``rxsec`` (run window-sweep-01) and 256 in
  ``rxsec_s32``, whose synthesized netlist is unchanged. No port, register or
  field changes.
