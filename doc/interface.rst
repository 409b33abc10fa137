Interface specification
=======================

Hinnoya-RXSEC (top module ``rxsec``) takes the A-MPDUs of up to three Wi-Fi 7
links from one receive stream, decrypts each protected data MPDU with CCMP-128
or GCMP-256, checks its FCS, MIC and PN, and hands the plaintext and one
descriptor per MPDU to the RX DMA. This page gives everything that is seen at
the ports and registers. The internal structure is in the specification.

Byte order on every stream is little-endian: byte 0 of a beat is in bits
[7:0]. A 48-bit PN is written PN5..PN0, PN0 being the least significant
octet, as in IEEE Std 802.11-2020, 12.5.3.2 (CCMP MPDU format).

Ports
-----

===============  ===  ======  ========  ===========================================
Port             Dir  Width   Clock     Use
===============  ===  ======  ========  ===========================================
``clk``          in   1                 core clock, 1.35 GHz
``rst_n``        in   1       async     core reset, active low
``reg_clk``      in   1                 register port clock, 200 MHz
``reg_rst_n``    in   1       async     register port reset, active low
``rx_tdata``     in   64      clk       receive stream data
``rx_tkeep``     in   8       clk       byte enables, contiguous from bit 0
``rx_tuser``     in   4       clk       link and receive status, see below
``rx_tlast``     in   1       clk       last beat of a packet
``rx_tvalid``    in   1       clk       beat valid
``rx_tready``    out  1       clk       beat accepted when both are high
``pt_tdata``     out  64      clk       plaintext stream data
``pt_tkeep``     out  8       clk       byte enables, contiguous from bit 0
``pt_tuser``     out  16      clk       MPDU information and verdict
``pt_tlast``     out  1       clk       last beat of an MPDU
``pt_tvalid``    out  1       clk       beat valid
``pt_tready``    in   1       clk       beat accepted when both are high
``desc_data``    out  128     clk       descriptor
``desc_valid``   out  1       clk       descriptor valid
``desc_ready``   in   1       clk       descriptor accepted when both are high
``reg_req``      in   1       reg_clk   access request
``reg_we``       in   1       reg_clk   1 for a write
``reg_addr``     in   10      reg_clk   32-bit word address
``reg_wdata``    in   32      reg_clk   write data
``reg_ack``      out  1       reg_clk   access done, one cycle
``reg_rdata``    out  32      reg_clk   read data, valid with ``reg_ack``
``scan_en``      in   1       both      scan shift enable, 0 in functional mode
``scan_in``      in   16                scan chain inputs
``scan_out``     out  16                scan chain outputs
===============  ===  ======  ========  ===========================================

The receive and plaintext streams follow AXI4-Stream. Once ``tvalid`` is
high, data and sideband stay stable until the beat is accepted. Only the last
beat of a packet may have ``tkeep`` other than all ones. The descriptor stream
follows the same rule: ``desc_data`` stays stable and ``desc_valid`` high until
the descriptor is accepted.

Receive stream
--------------

The receive stream carries the A-MPDUs of the three links, interleaved. A
packet (up to ``rx_tlast``) holds one or more whole A-MPDU subframes of one
link, each a delimiter, an MPDU and its padding. The stream can change link
between any two packets, so one link's A-MPDU normally spans many packets with
the other links' packets between them. Each link's receive logic parses the
delimiters for its block-ack scoreboard in any case, and it cuts its PSDU
into packets. This keeps the receive FIFOs small, because no link has to hold
a whole PPDU (up to about 5 ms of air time) while another link's PPDU is on
the stream.

A link may end a packet at any 4-byte offset of its PSDU at which the
scanner's walk has no MPDU open. The link's logic must walk the PSDU with the
scanner's own delimiter rules (below): a bad CRC or signature, a length of 0
and a length error each advance the walk by 4 bytes, and any other valid
length opens an MPDU of that many bytes, rounded up to 4. So while the walk is
searching after a bad delimiter, every 4-byte offset is a legal cut, and the
link should cut there as usual rather than hold the stream until the next
valid delimiter. A packet can also end at the end of its PSDU. Every packet
therefore starts at a 4-byte offset of the PSDU.
A packet may hold only padding delimiters or pad bytes. It then gives nothing.

A packet ends inside an MPDU only when the link cannot deliver the rest, that
is when the PPDU ends early or the link's FIFO overflowed. That MPDU is cut
(``aborted``). The rest of it is never sent, and the link's next packet starts
at a later legal cut of the same PSDU or at the start of the next PSDU. Lost
data inside a packet is marked with ``rx_tuser[3]`` on the first beat after the
gap.

``rx_tuser`` is sampled on every accepted beat.

=============  ============================================================
Bit            Meaning
=============  ============================================================
``[1:0]``      link number (0 to 2 in use, 3 is accepted and keyed alike)
``[2]``        receive error: every MPDU with a byte in this beat fails as an
               FCS error
``[3]``        data was lost ahead of this beat: the MPDU in progress is
               aborted and the delimiter search starts again at this beat
=============  ============================================================

``rx_tuser[1:0]`` must be the same on every beat of a packet. The block takes
the link number from the first beat. The scanner keeps nothing from one packet
to the next. Each packet starts a delimiter search at its first word,
``rx_tuser[2]`` and ``[3]`` act only on an MPDU of the packet they arrive in,
and ``rx_tlast`` closes any MPDU still open. How one link's A-MPDU is cut into
packets therefore changes no plaintext and no descriptor. Across links,
arrival order is the order in which MPDUs start on the stream, and the
``arrival`` field, the reorder windows and the replay check follow it. Where
one key context or one session takes MPDUs from more than one link, the
interleaving can change which of two MPDUs is the replay or which one a
window move flushes, exactly as two orders of arrival would. Register writes
and hole timeouts meet the MPDUs later, at their allocation inside the block
(Reorder and replay).

A-MPDU delimiters
~~~~~~~~~~~~~~~~~

An A-MPDU is a sequence of subframes, each a 4-byte delimiter, an MPDU and 0
to 3 bytes of padding to the next 4-byte boundary. The delimiter is that of
IEEE Std 802.11-2020, 10.12.2 (A-MPDU format) in its VHT and HE form:

===========  ==============================================================
Bits         Field
===========  ==============================================================
``0``        EOF
``1``        reserved
``3:2``      MPDU length bits 13:12
``15:4``     MPDU length bits 11:0
``23:16``    CRC-8 over bits 0 to 15
``31:24``    signature, 0x4E
===========  ==============================================================

The CRC is that of the HT-SIG (IEEE Std 802.11-2020, 19.3.9.4.4). Bits 0 to 15
are fed in order into an 8-bit register set to all ones with the generator
x^8 + x^2 + x + 1, and the register is complemented. Its highest coefficient
goes into bit 16. Example: the zero-length padding delimiter is the bytes
00 00 14 4E.

The scanner handles delimiters as follows.

* A delimiter with a bad CRC or signature is skipped. The search goes on at the
  next 4-byte boundary.
* A valid delimiter of length 0 is padding. It is skipped and nothing is
  allocated.
* A valid delimiter of length 1 to 13 or above 11,454 starts no MPDU. It gives
  one descriptor with ``length_error`` and no plaintext, and the search goes on
  at the next 4-byte boundary.
* Any other length starts an MPDU of that many bytes, FCS included.
* ``rx_tlast`` ends the packet. An MPDU still open then is aborted.

FCS
~~~

The last four bytes of every MPDU are the CRC-32 FCS of IEEE Std 802.11-2020,
9.2.4.8 (FCS field). The FCS is checked on every MPDU and is never delivered.

MPDU handling
~~~~~~~~~~~~~

The block looks at the Frame Control field (type, subtype, To DS, From DS,
Order, Protected Frame) to find the MAC header length.

==========================================  =============================
Frame                                       MAC header length (bytes)
==========================================  =============================
Data, not QoS                               24
QoS data                                    26
Data with To DS and From DS both set        plus 6 (Address 4)
QoS data with Order set (HT Control)        plus 4
==========================================  =============================

A protected data frame (type 2 and Protected Frame set) is decrypted. Its MAC
header is followed by the 8-byte CCMP or GCMP header (IEEE Std 802.11-2020,
12.5.3.2 and 12.5.5.2), the encrypted payload, the MIC (8 bytes for CCMP-128,
16 for GCMP-256) and the FCS. The key ID octet's Key ID (bits 7:6) and the
receiver address's group bit select the key context through the key map
below. The context gives the cipher. A frame whose Extended IV bit is clear,
whose key map entry is not valid, whose context has no key, or that is shorter
than its header, CCMP or GCMP header, MIC and FCS is not decrypted and fails
(``no_key``, ``unsupported`` or ``length_error``).

Every other frame (unprotected data, management, control, or protected
management frames) is passed through without decryption. A protected frame of
a type other than data has the ``unsupported`` status.

Nonce and AAD
~~~~~~~~~~~~~

They follow IEEE Std 802.11-2020, 12.5.3.3.3 (Construct AAD) and 12.5.3.3.4
(Construct CCM nonce) for CCMP, and 12.5.5.3.3 (Construct AAD) and 12.5.5.3.4
(Construct GCM nonce) for GCMP.

* AAD: Frame Control with subtype bits 4 to 6, Retry, Power Management and More
  Data masked to 0, Protected Frame set to 1, and Order masked to 0 in a QoS
  data frame; Address 1, 2 and 3; Sequence Control with the sequence number
  masked to 0; Address 4 if present; QoS Control with bits 4 to 6 and 8 to 15
  masked to 0 if present. Bit 7 (A-MSDU present) is kept, as for stations that
  are SPP A-MSDU capable. The AAD is 22 to 30 bytes long.
* CCMP nonce (13 bytes): the flags octet (priority in bits 3:0, the TID of a
  QoS data frame and 0 otherwise, with the management bit and bits 7:5 at 0),
  Address 2, then PN5 to PN0.
* GCMP nonce (12 bytes): Address 2, then PN5 to PN0.

CCMP-128 uses an 8-byte MIC and a 2-byte length field (L = 2, M = 8), as in
IEEE Std 802.11-2020, 12.5.3.3.1. GCMP-256 uses the 16-byte tag of NIST SP
800-38D.

The client is a non-AP MLD with three links. Once it has associated with an
AP MLD through a multi-link setup, the individually addressed data frames
between the two MLDs are protected with the MLD MAC addresses, while on the air
they carry the link addresses of the link they are sent on (IEEE Std
802.11be-2024, 12.5.2.3.3 and 12.5.2.3.4 for CCMP, 12.5.4.3.3 and 12.5.4.3.4
for GCMP). These numbers are one lower than those of IEEE Std 802.11-2020
above for the same procedures. The secondary sources that give them also cite
CCMP as 12.5.2 and GCMP as 12.5.4 of IEEE Std 802.11-2024, which would explain
the difference, but neither numbering was checked against the standards' own
text (design review, M4.1).

The host writes the two MLD addresses into ``OWN_MLD_*`` and ``AP_MLD_*`` and
marks the key contexts of that association when it installs them
(``INSTALL[5]``, see Association with an AP MLD). A protected data frame that
is decrypted, whose Address 1 is individual (group bit clear) and whose
context is marked, then has these addresses in its AAD and nonce:

===================  ==========================================================
Field                Value
===================  ==========================================================
AAD Address 1        ``OWN_MLD``
AAD Address 2        ``AP_MLD``
AAD Address 3        ``AP_MLD`` where Address 3 holds the BSSID (IEEE Std
                     802.11-2020, 9.3.2.1): with To DS and From DS both 0, and
                     in every QoS data frame that carries an A-MSDU (QoS
                     Control bit 7 set, the QoS Control field following
                     Address 4 in a four-address frame). Otherwise Address 3
                     as received
AAD Address 4        Address 4 as received, if present
Nonce Address 2      ``AP_MLD``, in CCMP-128 and GCMP-256
===================  ==========================================================

The block finds the frames whose Address 3 holds the BSSID from these header
bits alone, since it does not know the links' BSSIDs. The rest of the AAD and
nonce is built as above. Group addressed frames, frames of unmarked contexts
and every frame that is not decrypted keep the received addresses.

Address 4 is kept as received because release 1.2 was defined that way.
Whether the standard replaces it was not settled. In a four-address A-MSDU
Address 4 holds the BSSID, which is a link address, so the AAD of such a frame
depends on the link it was sent on (design review, M4.5).

With every mark at 0, as after reset, the block behaves as release 1.1 on its
streams. Only register reads can differ: ``OWN_MLD_*`` and ``AP_MLD_*`` read
back what was written, where release 1.1 read 0.
Release 1.1's host software runs unchanged as long as it writes 0 into
``INSTALL[5]``, which release 1.1 ignored. Release 1.1's interface did not
ask for reserved bits to be written as 0, so software that sets this bit
marks the context. The 11 bench runs of release 1.1's cases pass on the
release 1.2 RTL with every mark at 0. They check the contents of the outputs
against the reference model. No cycle-by-cycle comparison with release 1.1
and no equivalence run with ``INSTALL[5]`` held at 0 were made.

For example, let the client's MLD address be 02:1b:2c:3d:4e:50 and the AP
MLD's 06:a1:b2:c3:d4:e0, and on link 1 let the client's link address be
02:1b:2c:3d:4e:51 and the AP's 06:a1:b2:c3:d4:e1. The host writes
``OWN_MLD_LO`` = 0x3D2C1B02, ``OWN_MLD_HI`` = 0x504E, ``AP_MLD_LO`` =
0xC3B2A106 and ``AP_MLD_HI`` = 0xE0D4. A QoS data frame from the AP MLD on
link 1 (To DS 0, From DS 1) carries 02:1b:2c:3d:4e:51 in Address 1,
06:a1:b2:c3:d4:e1 in Address 2 and its source address in Address 3. Its AAD
holds 02:1b:2c:3d:4e:50, 06:a1:b2:c3:d4:e0 and the source address, and its
nonce holds 06:a1:b2:c3:d4:e0. If the frame carries an A-MSDU instead,
Address 3 holds the BSSID 06:a1:b2:c3:d4:e1, and the AAD has
06:a1:b2:c3:d4:e0 there as well. The same MPDU sent again on link 2 has the
same AAD and nonce, so it decrypts there too.

The block departs from the standard's receiver, as far as the rule is known
here, in these points.

* The standard applies the rule to frames between an AP MLD and a non-AP MLD
  associated with it. The block keeps no record of associations or link
  addresses. It takes the MLD addresses from registers, one pair for the
  whole block, so only one multi-link association at a time can use the rule.
  It takes the association from the mark of the context that the key map
  gives. Every individually addressed frame of a marked context is treated
  as a frame between the two MLDs.
* The block does not check that Address 2 is a link address of the AP MLD,
  or that Address 1 is one of the client's. A frame that another transmitter
  builds fails with ``mic_error``, because only the two MLDs hold their
  pairwise key. A copy of a genuine frame passes the MIC with any Address 1
  and 2, and only the replay check (or, in a session, the window) stops it.
  Address 1 and 2 of a delivered marked frame are therefore not
  authenticated, and neither is Address 3 where the AAD took ``AP_MLD``. A
  copy that reaches the block before the genuine frame is delivered with the
  sender's Address 2.
* The block decides that Address 3 holds the BSSID from To DS, From DS and
  the A-MSDU bit, as the address table gives them, and never compares
  Address 3 with a BSSID. If the standard means the value, the two readings
  differ for a frame with From DS 1 that carries one MSDU whose source
  address is the AP's link address. The block keeps Address 3 as received
  there, a receiver that compares values takes ``AP_MLD``, and one of the two
  gives ``mic_error``. Which reading the standard takes was not settled
  (design review, M4.6).

For these frames the MIC covers the MLD addresses and not the link addresses
in the header, and the delivered header keeps the link addresses (Details).
The host must take the peer from the key context, and must translate the
link addresses before it uses them, for example in an 802.3 header. Address 1
is the client's link address, Address 2 the AP's, and Address 3, where it
holds the BSSID (an A-MSDU, or To DS and From DS both 0), the AP's link
address.

Copies and fragments of one MSDU can arrive on different links with different
addresses. The host's duplicate detection and reassembly must therefore key on
the context, the TID and the sequence number, not on Address 2. Outside a
block-ack session, a copy that the AP MLD sends again on another link fails
the check at release as a replay and counts in ``CNT_REPLAY``, so that counter
no longer counts replayed frames alone. A copy normally has Retry set, which
the descriptor's ``retry`` bit shows, but the MIC does not cover Retry, so the
bit does not tell a copy from a replayed frame. The block assumes that a copy
sent on another link keeps its PN. That was not checked against the
standard's text. A copy encrypted again with a new PN would pass the replay
check outside a session and be delivered twice, and only the host's duplicate
detection would catch it.

Plaintext stream
----------------

MPDUs leave in arrival order, one packet each, whatever order the lanes finish
in. A decrypted MPDU is its MAC header followed directly by its plaintext
payload: the CCMP or GCMP header, the MIC and the FCS are removed. Any other
MPDU is delivered as received without its FCS. The bytes are packed, so only
the last beat can be partial. An MPDU with ``length_error`` from its delimiter
has no plaintext packet.

The first beats of an MPDU can leave before its last bytes have arrived, and
before its MIC is checked. The verdict comes on the last beat, and the RX DMA
must not use the data before it.

``pt_tuser`` on every beat:

=============  ============================================================
Bits           Meaning
=============  ============================================================
``[1:0]``      link
``[5:2]``      key context (0 for frames that were not decrypted)
``[6]``        decrypted
``[7]``        first beat of the MPDU
``[15:8]``     verdict, on the last beat only, 0 on the others
=============  ============================================================

Verdict bits, in ``pt_tuser[15:8]`` and in the descriptor:

=====  ================  ======================================================
Bit    Name              Set when
=====  ================  ======================================================
0      ``good``          no other bit of bits 1 to 6 is set
1      ``fcs_error``     the FCS failed or the receive error flag was seen
2      ``mic_error``     the MPDU was decrypted and its MIC did not match
3      ``aborted``       ``rx_tlast`` or a resynchronization cut the MPDU short
4      ``length_error``  delimiter length out of range, or too short to decrypt
5      ``no_key``        protected data with no valid key map entry or key
6      ``unsupported``   Extended IV clear, or a protected frame not of type data
7      ``gcmp``          decrypted with GCMP-256 (0 for CCMP-128)
=====  ================  ======================================================

Descriptor stream
-----------------

Every MPDU gives exactly one descriptor, including failed, aborted and
length-error ones. A descriptor leaves only after the last plaintext beat of
its MPDU has been accepted on the plaintext stream. The good session MPDUs
that take part in a window leave in sequence order (see Reorder and replay).
Every other descriptor leaves in arrival order. This includes the session
MPDUs that failed and those released at once as duplicate, old or early
replay, so these leave ahead of any held MPDU of their session that arrived
before them. The host must place them by ``arrival`` and ``sn``, not by their
position in the stream.

===========  ================  =============================================
Bits         Field             Meaning
===========  ================  =============================================
``47:0``     ``pn``            packet number, 0 if not decrypted
``59:48``    ``sn``            sequence number
``63:60``    ``fragment``      fragment number
``67:64``    ``tid``           TID of a QoS data frame, else 0
``71:68``    ``context``       key context
``73:72``    ``link``          link
``74``       ``group``         Address 1 is a group address
``75``       ``decrypted``     went through a lane
``76``       ``retry``         Retry bit of Frame Control
``77``       ``in_session``    held by a block-ack session
``79:78``    ``session``       session number when ``in_session``
``93:80``    ``length``        bytes delivered on the plaintext stream
``95:94``    ``key_id``        Key ID from the CCMP or GCMP header
``111:96``   ``arrival``       arrival count of the MPDU, modulo 65,536,
                               from 0 after a core reset, length-error
                               delimiters included
``119:112``  verdict           as on the plaintext stream
``120``      ``replay``        PN not above the replay counter
``121``      ``old``           sequence number behind the session window
``122``      ``duplicate``     sequence number already held in the window
``123``      ``flushed``       released by a window move, not in sequence
``124``      ``more_frag``     More Fragments bit of Frame Control
``125``      ``protected``     Protected Frame bit of Frame Control
``127:126``  ``type``          Frame Control type
===========  ================  =============================================

A descriptor is usable by the host when verdict bit ``good`` is set and
``replay``, ``old`` and ``duplicate`` are clear.

Reorder and replay
------------------

Four block-ack sessions can be set up through the registers. A session has a
TID, a key context and a window of 128 sequence numbers starting at its
window start (WinStart). An MPDU belongs to a session when it is a unicast QoS
data frame with the session's TID, is not a fragment (fragment number 0 and
More Fragments clear), and is either decrypted under the session's context or
unprotected while that context has no key. An unprotected frame's key state is
the one in the cycle in which the block allocates the frame, which is its place
among the requests (Details).

Only a session MPDU whose verdict is ``good`` takes part in the window. Any
other MPDU, including every failed, aborted or unprotected frame of an
encrypted session, is released at once in arrival order with its status and
never takes a slot, moves a window or writes a replay counter.

For a good session MPDU with sequence number SN, with d = (SN - WinStart) mod
4096:

* d = 0: it is released, and then every held MPDU that follows without a gap.
  WinStart moves past the last one released.
* 0 < d < 128 and slot SN free: it is held.
* 0 < d < 128 and slot SN held: it is released at once as ``duplicate``.
* 128 <= d < 2048: WinStart moves to SN - 127. Every held MPDU behind the new
  start is released in sequence order with ``flushed``, then the MPDU is
  handled as above.
* d >= 2048: it is released at once as ``old``.

A window move from a block-ack request (register ``BAR``), a hole timeout or a
key install waits until every MPDU that the block allocated before the request
has left the plaintext stream, and only then moves the window. A ``SESSION``
write waits in the same way before it ends or starts the session. The block
allocates an MPDU once its MAC header and, for a protected frame, its CCMP or
GCMP header have arrived, and it can hold an MPDU for any time after its first
beats. A request can therefore fall between the start of an MPDU on the
stream and its allocation (Details gives the bounds that the ports show). The
move releases the held MPDUs behind the new start in sequence order with
``flushed``, followed by the run of held MPDUs from the new start. A hole
timeout moves WinStart to the lowest held sequence number when the session's
hole timer fires (Details).

The block keeps a 48-bit replay counter for each key context and replay
class. The class is the TID of a QoS data frame and 15 for every other data
frame. The replay check is done at release, in release order, for every
decrypted MPDU whose verdict is ``good`` and that is not already marked
``replay``. The PN must be greater than the counter. When it is, the counter
becomes the PN. When it is not, the descriptor has ``replay`` and the counter
is left alone. Failed MPDUs never write a counter.

A good decrypted session MPDU is also checked early, before it takes part in
its window. Its PN is compared with the counter of its context and class as
every MPDU released before it has left that counter. The block makes this
check for every such MPDU, but the result counts only where the MPDU would
change the window:

=========================  ============  =====================================
Decision                   Result used   When the PN is not above the counter
=========================  ============  =====================================
d = 0                      yes           released at once, WinStart stays
0 < d < 128, slot free     yes           released at once, the slot stays free
0 < d < 128, slot held     no            ``duplicate``, as above
128 <= d < 2048            yes           released at once, the window stays
d >= 2048                  no            ``old``, as above
=========================  ============  =====================================

An MPDU that fails the early check (an early replay) is released at once, in
arrival order, with ``replay`` set. It takes no slot, moves no window,
restarts no hole timer and writes no counter. Its descriptor has
``in_session`` set and its ``session`` number, with ``old``, ``duplicate`` and
``flushed`` clear. It counts in ``CNT_REPLAY`` and not in ``CNT_WINDOW``. The
descriptor does not tell an early replay from one found at release. Like a
duplicate or old MPDU, an early replay leaves ahead of the held MPDUs of its
session that arrived before it.

An MPDU that passes is handled as above and checked again at release. The
early check is made once, at the MPDU's first decision. An MPDU that passes it
and moves the window is then handled in the new window without a second early
check. It is held at d = 127, or released in sequence when the run of held
MPDUs from the new start reaches it. An unprotected session MPDU has no PN
and is not checked early.

A counter only grows while an MPDU of its context is in the block, because a
release writes it only with a greater PN and an install waits until the
context's MPDUs have left. An MPDU that fails the early check would therefore
also fail the check at release. The early check changes where such an MPDU
leaves and keeps it out of the window.

The early check stops every frame whose PN is not above the counter, for
example a captured copy of a frame already released. The AAD masks the
sequence number (see Nonce and AAD), so a captured frame can be resent with
any sequence number and its MIC still holds. A captured frame that has not
been released yet, because it is held in the window or has not reached the
block, has a PN above the counter. Resent with another sequence number, it
passes the early check and acts on the window, as it can at the standard's
receiver.

A genuine session MPDU fails the early check only when a frame of its context
and class, with a PN not below the MPDU's, was released outside the session
before the MPDU's decision. At d = 0 or in a free slot it then leaves a hole,
which only a hole timeout, a ``BAR`` write or a later MPDU beyond the window
clears. The specification lists the cases, and the integration notes give the
host's rules for sessions.

Timing
------

The block promises the figures below, in core clock cycles. The top-level
testbench checks them, as the verification document describes (Timing
figures).

=====================  ==========================================================
Figure                 Promise
=====================  ==========================================================
Plaintext rate         The stream can carry a beat in every cycle. MPDUs leave
                       in arrival order, so no beat of an MPDU leaves before
                       the last beat of the MPDU ahead of it has been accepted.
                       Take an MPDU that is not decrypted and whose bytes are
                       all in staging when its first beat is offered, as they
                       are when the receive beat with its last byte was
                       accepted at least 32 cycles before and the parser was
                       not held in between for room, the start window, a tag, a
                       lane or a key install. From its first beat until the one
                       before its last has been accepted, ``pt_tvalid`` is high
                       in every cycle in which ``pt_tready`` is high, except
                       that each word that the parser writes into staging
                       meanwhile (for a receive beat, a pad word, or the zero
                       fill of an MPDU cut short) can take one cycle, because a
                       staging bank serves the write before the drain's read.
                       Its last beat carries the verdict, so it waits for the
                       MPDU's own FCS result, and it can also wait until the
                       block has completed the MPDU ahead of it. That wait has
                       no bound here. A decrypted MPDU's beats leave as its
                       lane writes the plaintext back, and its last beat waits
                       for the lane's verdict.
CCMP-128 tail          Inside the block, at most 25 cycles (the
                       specification's limit) from the cycle in which the last
                       payload block leaves staging to the lane's MIC verdict,
                       when the received MIC's first word is in staging by
                       that cycle and no key install writes the key copies
                       from two cycles before the lane requests that block
                       until three cycles before the verdict. Each such
                       write can add a cycle.
                       The design gives 23 cycles (specification, CCMP-128
                       tail). The figure cannot be seen at the ports.
Receive stall          ``rx_tready`` is low only in a cycle in which at least
                       one of these holds, or held within the lag given below
                       the table (three cycles after a free of staging, four
                       after a tag was freed): the core is in reset, fewer
                       words of staging were free in the previous cycle than
                       the smaller of the next MPDU's largest size and the
                       start window (64 words in ``rxsec``, 256 in
                       ``rxsec_s32``), fewer than two words were free in the
                       previous cycle while the parser writes an MPDU, all 16
                       MPDU tags are in use, the next MPDU needs a lane while
                       the parser already holds a job that waits for one, a
                       key install holds an MPDU of its context at the
                       parser, the parser is writing the zero words that fill
                       the region of an MPDU cut short, or the parser has not
                       yet decoded the header of the MPDU ahead of it. A
                       length-error delimiter needs only a tag. A stall in
                       which both ``pt_tready`` and ``desc_ready`` are high
                       in every cycle, no key install is in progress and the
                       core is out of reset ends within 24,000 cycles
                       (17.8 us).
=====================  ==========================================================

The parser's checks of room, of the start window and of the tag count are
registered. After the drain frees a region (``free_ptr`` moves), the writer
writes in the next cycle. ``rx_tready`` rises two cycles after that write,
in the third cycle after the free, because the parser's beat queue and the
scanner's input buffer each report their space from a register. A freed tag
is seen a cycle later still, because the MPDU must be allocated before the
writer goes on past its fourth word, so ``rx_tready`` rises in the fourth
cycle. Each word that the writer writes without taking a receive beat (a
pad word, or the last bytes of a region that end inside a beat) adds a cycle,
and so does a receive beat that holds both the end of one MPDU and the next
delimiter, since it needs two places in the scanner's queue. Seen at the
ports, the drain frees an MPDU's region three cycles after the handshake of
its last plaintext beat when the reorder stage takes the completion at once,
so ``rx_tready`` rises six cycles after that handshake at the earliest (seven
when a tag was short). Run throughput-r13-01 traced these
lags in the RTL: 3 cycles after each of 80 frees that ended a wait for room
or for the start window, and 4 after each tag free that it printed cycle by
cycle. The longer cases were not traced.

The room check counts the words in use before its cycle's write. After a
cycle without a write (a receive gap, or a beat that holds only a delimiter)
the writer can therefore stop with one word still free, and it goes on in
the cycle after the next free. Every region holds an even number of words,
so a single free always meets the check. A length-error delimiter (length 1
to 13, or above 11,454) takes a tag and no staging, so it skips the start
and room checks and waits only for a tag. The largest size of an MPDU is
worked out only for valid lengths, so it is never more than 1,436 words.

The bound is derived and is one figure for both designs. It counts CCMP-128
work, 20 cycles a block in a lane (10 a staging word) and about 90 cycles of
nonce, AAD and verdict steps for each MPDU, so a lane needs at most 14,350
cycles for the longest MPDU (717 blocks). During a stall the writer takes no
receive beat, so the regions ahead of it stay the same until the stall ends,
and every one of them is complete. Lanes take jobs in arrival order, two
jobs can be in the lanes and the parser holds at most one more, so at most
three of those regions still have lane work. The drain frees the regions in
order as their lanes finish.

The longest stall comes from an MPDU cut short after its first words, whose
zero fill (up to 1,432 words) waits for room word by word. In its worst case
two MPDUs of X and Y words are in the lanes, the longest MPDU (1,434 words)
waits for a lane behind them, and the cut MPDU holds no lane, because its
header never arrived. The longest MPDU gets a lane once the first of the two
finishes, after at most 5 (X + Y) + 90 cycles, and its lane finishes 14,350
cycles later. After its free the fill still has 1,432 - w - (X + Y) words
to write, one a cycle, w being the start window. The stall therefore lasts
at most 4 (X + Y) + 15,872 - w cycles:

* In ``rxsec`` the three regions and the start window share 2,048 words, so
  X + Y is at most 550, and the stall is at most 18,008 cycles.
* In ``rxsec_s32`` the longest MPDU is needed only while X + Y is below the
  fill less the start window (1,176 words), which gives 20,320 cycles.

Two more terms add to this. The reorder stage takes a completion only
between its own steps, and before the completion that frees the last region
it may have to read out window moves (from a ``BAR`` write, a hole timeout or
an MPDU beyond its window) of up to 127 held descriptors in each of the four
sessions. A read-out takes about 3 cycles a descriptor, and a completion
waited 390 cycles behind one of 127 in run throughput-r13-03, so four take
about 1,560 cycles. The steps of up to 16 completions add about 240 and the
lags above about 10. That gives about 19,820 cycles in ``rxsec`` and 22,130
in ``rxsec_s32``, which the promise rounds up to 24,000 for both. The other
causes end sooner. A stall for room or for the start window ends with the
free of the oldest regions, which hold fewer than w words but for the last
one, and a stall for a tag or a lane ends when the oldest MPDU completes or
a lane finishes its job. With the same reorder and lag terms these stay
below about 17,600 cycles. A key install writes the key copies, and each
write holds every lane for a cycle, so the bound holds only while no
install is in progress. Release 1.3 first promised 20,000 cycles, derived
from the wait for room alone (design review, M6.2), and release 1.2 of
``rxsec`` promised 24,000.

The longest stall measured in ``rxsec`` 1.3 was 15,904 cycles (11.8 us), in
the directed case ``stall_fill_lanes`` of run throughput-r13-03, which
builds the worst case above with X + Y = 548. It stays below the derived
figure because the two lanes work on their MPDUs while the longest one
lands. With 11,454-byte CCMP-128 MPDUs back to back the longest stall was
12,293 cycles (runs throughput-r13-01 and throughput-r13-03), against
12,907 in release 1.2 (run throughput-02) and 11,459 in ``rxsec_s32`` (run
maxmpdu-01). Receive FIFOs that must cover every stall the promise allows
have to hold what the links deliver in 24,000 cycles, about 25.7 KB at the
three links' peak of 1.07 bytes a cycle, in both designs. The longest
measured stall takes about 17.0 KB. The sign-off bench's runs stay far
below the bound. Their longest stall with both outputs ready was 1,703
cycles (run ``r5``, on the RTL of release 1.2 and again on release 1.3's in
runs throughput-r13-01 and throughput-r13-03).

The testbench times the CCMP-128 tail with a monitor inside each lane, from
the cycle in which the bank's output register holds the last payload block's
second word to the lane's ``done``, which are the specification's two points
(run tail-01). It holds a job without contention to 23 cycles, and a job whose
only contention is key copy writes to 23 cycles and one per write (run
tail-02).

Registers
---------

Addresses are 32-bit word addresses on ``reg_addr``. Reserved addresses read 0
and ignore writes. WO registers read 0, and writes to RO registers are
ignored. Reserved bits read 0, and the host must write them as 0, so that a
later release can give them a meaning as release 1.2 did with ``INSTALL[5]``.

========  ================  ====  =================================================
Address   Name              Acc.  Fields
========  ================  ====  =================================================
0x000     ``CAPABILITY``    RO    [3:0] number of lanes, [7:4] sessions (4),
                                  [12:8] key contexts (16), [31:16] 0x5258
0x001     ``STATUS``        RO    [0] install in progress
0x002     ``HOLE_TIMEOUT``  RW    [15:0] hole timeout in units of 1,024 core
                                  cycles, 0 disables; reset 0
0x008-F   ``KEY0-7``        WO    key bytes 4i to 4i+3, byte 4i in [7:0]
0x010     ``START_PN_LO``   RW    starting PN bits 31:0; reset 0
0x011     ``START_PN_HI``   RW    [15:0] starting PN bits 47:32; reset 0
0x012     ``INSTALL``       WO    [3:0] key context, [4] cipher (0 CCMP-128,
                                  1 GCMP-256), [5] mark of the context as one
                                  of a multi-link association with an AP MLD;
                                  [31:6] ignored; a write starts an install
0x014     ``OWN_MLD_LO``    RW    own MLD address octets 0 to 3, octet 0 in
                                  [7:0]; reset 0
0x015     ``OWN_MLD_HI``    RW    [15:0] own MLD address octets 4 and 5, octet 4
                                  in [7:0]; [31:16] read 0, writes ignored;
                                  reset 0
0x016     ``AP_MLD_LO``     RW    AP MLD address octets 0 to 3, octet 0 in
                                  [7:0]; reset 0
0x017     ``AP_MLD_HI``     RW    [15:0] AP MLD address octets 4 and 5, octet 4
                                  in [7:0]; [31:16] read 0, writes ignored;
                                  reset 0
0x020-3F  ``KEYMAP0-31``    RW    [3:0] key context, [4] valid; reset 0. Entry
                                  index {link[1:0], group, key_id[1:0]}
0x040-43  ``SESSION0-3``    RW    [0] valid, [4:1] TID, [8:5] key context,
                                  [20:9] WinStart. A write with [0] set starts
                                  the session with that WinStart; a write with
                                  [0] clear ends it. Read: [20:9] is the
                                  current WinStart
0x044-47  ``BAR0-3``        WO    [11:0] new WinStart (block-ack request)
0x050     ``CNT_MPDU``      RO    MPDUs received (descriptors issued)
0x051     ``CNT_GOOD``      RO    descriptors usable by the host
0x052     ``CNT_FCS``       RO    FCS errors
0x053     ``CNT_MIC``       RO    MIC errors
0x054     ``CNT_REPLAY``    RO    replays, early or at release
0x055     ``CNT_ABORT``     RO    aborted MPDUs
0x056     ``CNT_LENGTH``    RO    length errors
0x057     ``CNT_WINDOW``    RO    old and duplicate descriptors
0x060-6F  ``CONTEXT0-15``   RO    [0] key installed, [1] cipher, [2] mark
                                  written by the last ``INSTALL`` of the
                                  context, from the start of that install.
                                  [0] and [1] read 0 from the start of an
                                  install to its end (see Key install); reset 0
========  ================  ====  =================================================

Octet 0 of an MLD address is its first octet on the air, and bit 0 of octet 0
is the group bit.

The counters count descriptors as they leave, wrap at 2^32 and are cleared
by the core reset.

Access protocol
~~~~~~~~~~~~~~~

An access starts at a ``reg_clk`` edge where ``reg_req`` is high and no access
is in progress. ``reg_we``, ``reg_addr`` and ``reg_wdata`` must be stable from
that edge until ``reg_ack``. ``reg_ack`` is high for exactly one ``reg_clk``
cycle, with ``reg_rdata`` valid in that cycle (0 for a write), and it rises
only at a ``reg_clk`` edge at which ``reg_req`` is high. The host then drops
``reg_req``, and the next access starts only after ``reg_req`` has been
sampled low. One access is in flight at a time. An access takes about five
``reg_clk`` cycles, because it crosses into the core clock and back. Up to
eight ``BAR``, ``SESSION`` and ``INSTALL`` writes can wait to take their place
among the MPDUs (Details). A further such write waits, and its ``reg_ack``
comes once one of them has been carried out.

An access whose ``reg_req`` falls before its ``reg_ack`` is abandoned. It is
not acknowledged, and it may or may not have been carried out, so the host
reads the register back, or repeats a write that is safe to repeat.

Key install
~~~~~~~~~~~

A key is installed in this order.

1. Write ``KEY0`` to ``KEY7`` (``KEY0`` to ``KEY3`` for CCMP-128).
2. Write ``START_PN_LO`` and ``START_PN_HI``: 0 for a pairwise key, the receive
   sequence counter for a group key.
3. Write ``INSTALL`` with the context, the cipher and the mark (1 for the
   pairwise key of a multi-link association with an AP MLD, 0 for every other
   key).

From the ``INSTALL`` write on, the parser holds any new MPDU of that context
(the receive stream stalls at it). The install waits until no MPDU of the
context is left in the block, forcing a window move on any session of the
context that holds one behind a hole. It then writes the round keys (and, for
GCMP-256, the GHASH subkey) into every lane's key copy, writes the starting PN
into the context's 16 replay counters, marks the context installed and only
then releases the parser. ``STATUS[0]`` is high throughout. A write to
``KEY*``, ``START_PN_*`` or ``INSTALL`` while an install is in progress waits
(its ``reg_ack`` comes when the install has finished). Old-key frames therefore
never meet new-key counters. Writes to ``OWN_MLD_*`` and ``AP_MLD_*`` do not
wait for an install.

The installed flag and the cipher are cleared when the ``INSTALL`` write is
carried out, the mark is written in the next core cycle, and the flag and the
new cipher are set at the end of the install. From the start of an install to
its end, a ``CONTEXT`` read therefore gives [0] and [1] at 0 and the new mark
in [2]. No MPDU of the context is allocated while the install holds it, so an
MPDU decrypted with the old key always uses the old mark and one decrypted
with the new key the new mark.

Association with an AP MLD
~~~~~~~~~~~~~~~~~~~~~~~~~~

Only the pairwise key of an association that was set up as a multi-link setup
between the client's MLD and an AP MLD is installed with ``INSTALL[5]`` = 1.
Every other key is installed with ``INSTALL[5]`` = 0: every group key, and
every key of an association with a legacy AP or with an AP of an AP MLD that
was joined without a multi-link setup. Group addressed frames keep the link
addresses, so a mark would change nothing for a group key.

An MPDU takes the MLD addresses when it is allocated in staging (Details). No
register shows which MPDUs of a context are in the block, and a context cannot
be uninstalled other than by installing it again or by clearing its key map
entries. So the host changes the MLD addresses behind the key map. At every
association with an AP MLD, including a reassociation or a move to another AP
MLD, it takes these steps:

1. Clear the valid bit of every key map entry that names a marked context, and
   wait for each write's ``reg_ack``. From then on, no MPDU that is not yet
   allocated uses a marked context. Such MPDUs get ``no_key`` and keep the
   received addresses. After a core reset there is nothing to clear.
2. Write ``OWN_MLD_*`` and ``AP_MLD_*``.
3. Install the pairwise key with ``INSTALL[5]`` = 1 (see Key install).
4. After the ``INSTALL`` write's ``reg_ack``, write the key map entries
   {link, 0, key_id} that name that context, for the links that the
   multi-link setup set up and no others.
5. Install the group key of each link with ``INSTALL[5]`` = 0 in a context of
   its own, and map it on that link's entries {link, 1, key_id} only, so that
   the group frames of each link are checked against that link's counters.

Between steps 1 and 4 the association's individually addressed frames leave
with ``no_key``. A link that is added to the association later is given its
key map entries in the same way, and a link that is removed has its entries
cleared. Neither needs an install.

If the host writes the MLD addresses while a key map entry names a marked
context, the only MPDUs at risk are those of marked contexts that are
allocated while the writes are in flight. Such an MPDU can use the old values,
the new ones or a part of the writes (Details). Where these differ from what
its transmitter used, it fails with ``mic_error``, counts in ``CNT_MIC`` and
takes no slot, moves no window and writes no counter. No other MPDU is
affected.

The block has these limits.

* The key map has no entry per peer, so TDLS direct-link frames cannot be
  decrypted. A TDLS data frame (To DS and From DS both 0) on a link whose
  entry {link, 0, key_id} names the AP MLD's marked context is decrypted with
  the AP MLD's key and the MLD addresses, fails with ``mic_error`` and counts
  in ``CNT_MIC``. Release 1.1 gave it ``mic_error`` as well.
* There is one pair of MLD address registers, so only one multi-link
  association at a time can use the rule. A concurrent connection on other
  links must be a non-MLD one, with unmarked keys.

Resets
------

``rst_n`` resets the core: the streams, lanes, staging, reorder, replay and the
core's registers (key map, sessions, contexts and their marks, MLD addresses,
counters). ``reg_rst_n`` resets only the register port's own half of the
handshake. Both are asynchronous inputs, active low, synchronized inside the
block and then used as synchronous resets. Each must be held low for at least
20 ns (4 ``reg_clk`` cycles), which covers two synchronizer stages and the
distribution register in either clock. The register port crossing and this
figure need the ``reg_clk`` period to be more than four ``clk`` periods, so
with ``clk`` at 1.35 GHz the 20 ns holds for ``reg_clk`` from 200 MHz up to
337 MHz. The SRAM contents are not cleared by a reset: a context must be
installed again after a core reset.

* While the core is in reset, ``rx_tready``, ``pt_tvalid`` and ``desc_valid``
  are low, and ``reg_ack`` stays low. ``rx_tready`` is low from the fourth
  ``clk`` edge after ``rst_n`` falls, and ``pt_tvalid`` and ``desc_valid`` from
  the fifth, each one edge later when the synchronizer's first sample resolves
  late. Until then the block still accepts receive beats, which the reset then
  drops. A register request waits, and completes after the core reset ends,
  on the registers' reset values. The acknowledge of an access that the core
  finished before its reset can still rise at one of the first four
  ``reg_clk`` edges after ``rst_n`` falls (or after ``reg_rst_n`` falls). None
  rises after that until the reset ends.
* Either reset clears both halves of the register handshake. A reset of one
  domain alone never produces a false ``reg_ack`` and never replays the last
  access. A request that is in flight when ``reg_rst_n`` is asserted is not
  acknowledged, and may or may not have been carried out, as an abandoned
  access (Access protocol). A request in flight when only ``rst_n`` is
  asserted is not acknowledged until the core leaves reset, and is then done
  on the reset registers.
* The first access after either reset ends may start in the first
  ``reg_clk`` cycle after the reset is released. A request that is high while
  ``reg_rst_n`` is low gets no ``reg_ack`` during the reset and is taken once
  after the release.
* A core reset drops every beat that the block has accepted but not yet
  finished with, and the scanner keeps nothing across it. It takes the first
  beat accepted after the reset as the first beat of a packet, with the link
  from its ``rx_tuser``, and searches for a delimiter from its first word.
  The source must therefore restart the receive stream at a packet boundary
  after a core reset: it drops the rest of the packet that it was sending
  when ``rst_n`` fell and of every packet that had a beat accepted after
  that, up to and including the packet's ``rx_tlast`` beat, and sends its
  next packet from a legal cut (Receive stream). If it sends the rest of a
  packet instead, each 4-byte word of that rest is read as a possible
  delimiter. In random payload about one word in 65,536 has a
  valid CRC and signature, and such a word opens an MPDU that was never sent
  (aborted at ``rx_tlast`` if it runs past it) or gives a length-error
  descriptor. A subframe that the payload carries whole at a 4-byte offset of
  the PSDU is delivered as an MPDU of its own, with ``good`` if its FCS
  holds.

Details
-------

These rules settle cases that the sections above leave open. The reference
model follows them.

* The EOF and reserved bits of a delimiter are ignored apart from the CRC.
* The receive error flag marks every MPDU with at least one byte (FCS
  included) in the flagged beat. Delimiter and padding bytes belong to no MPDU.
* The lost-data flag cuts the MPDU in progress (its delimiter seen) at the
  start of the flagged beat, even when none of its bytes has arrived, and the
  search restarts at that beat. With no MPDU in progress it has no effect.
* A cut MPDU has the verdict ``aborted``, plus ``fcs_error`` if a flagged beat
  came before the cut. Its FCS is not checked and ``mic_error`` is never set.
  Its plaintext packet has the full length that the delimiter announced, and
  bytes after the cut are undefined. For a decrypted MPDU the whole payload is
  undefined. Header bytes that never arrived read as 0, and a protected data
  frame cut before the end of its CCMP or GCMP header is not decrypted and has
  no status bit but ``aborted``, and ``fcs_error`` if a flagged beat came
  before the cut. In an MPDU shorter than its MAC header, header fields that
  lie on the FCS take the FCS bytes, and those past its last byte read as 0.
* The parser's checks, first match only: shorter than the MAC header, 8
  bytes and the FCS gives ``length_error``; then Extended IV clear gives
  ``unsupported``; then a key map entry that is not valid or a context with
  no key gives ``no_key``; then shorter than header, 8, MIC and FCS gives
  ``length_error``.
* The MAC header is delivered as received, Protected Frame bit and link
  addresses included, also when the AAD and nonce took the MLD addresses.
* ``pn``, ``key_id`` and ``context`` are 0 in a descriptor unless the MPDU was
  decrypted. ``sn`` and ``fragment`` are 0 for control and extension frames.
  A length-error delimiter's descriptor has only ``link``, ``arrival`` and the
  verdict.
* An unprotected frame belongs to a session only when key map entry
  {link, 0, 0} is valid, names the session's context, and that context has no
  key and no install of it is running (a context's first install counts too)
  in the cycle in which the block allocates the frame, which is its place
  among the requests. A frame allocated before an ``INSTALL`` takes its place
  is judged without it, however late it completes.
  When two sessions match, the lowest-numbered one takes the MPDU.
* ``in_session`` and ``session`` are set on every good session MPDU, including
  those released at once, duplicates, old ones and early replays. ``flushed``
  is set only on MPDUs released behind a new WinStart; the in-sequence run
  that follows a move is not flushed, so a hole timeout sets no ``flushed``.
* Old, duplicate and early replay MPDUs get no check at release and write no
  counter.
* A BAR moves the window only when 0 < (SSN - WinStart) mod 4096 < 2048, and
  is ignored on a session that is not valid.
* A ``BAR``, ``SESSION`` or ``INSTALL`` write takes its place among the
  MPDUs in the core cycle after the write is carried out, and a hole timeout
  in the cycle in which it fires. An MPDU that the parser allocated before
  that cycle comes before the request, and any other after it. The bounds are
  those of the MLD registers. Requests of one session are carried out in the
  order they were made, and moves of different sessions that fall due
  together may leave in either order. An MPDU whose first byte is accepted
  on the receive stream after the write's ``reg_ack`` comes after the write. One
  whose first plaintext beat was accepted before the write's ``reg_req`` rose
  comes before it. Any MPDU in between may come on either side. That includes
  an MPDU whose first beats were accepted long before the write, while the
  parser held it for the start window, a free tag, a lane or a key install.
  For a length-error delimiter, which has no bytes and no plaintext, the beat
  that holds the delimiter and the descriptor take the place of the first
  byte and the first plaintext beat. A hole timeout cannot be seen at the
  ports, so an MPDU in flight may come on either side of it. For example,
  session 0 has WinStart 100 and the host writes ``BAR0`` = 110 while SN 100
  arrives. If SN 100 comes first, it is released in sequence and the move
  then takes WinStart from 101 to 110. If the move comes first, SN 100 lies
  4,086 behind the new WinStart and is released as ``old``. A host that needs
  an MPDU to count before a write raises ``reg_req`` only after the MPDU's
  first plaintext beat. The integration notes give the order for a session
  start.
* A key install, and a session end, release every held MPDU of the sessions of
  that context (or of that session) in sequence order with ``flushed``,
  WinStart moving past the last one. They are checked against the old
  counters. A ``SESSION`` write to a valid session ends it this way and then
  starts it with the new fields.
* A ``SESSION`` read gives TID, context and valid as last written. WinStart is
  the written value, then follows the window while the session is valid.
  While a move is read out, a read can give any WinStart that the move
  passes.
* The key and starting PN registers keep their values after an install.
* A session's hole timer starts when it holds an MPDU and has none released
  for the timeout, and restarts at every release from its window (at d = 0,
  from a slot, or flushed). Such a release also drops a timeout that has fired
  and not yet acted. Duplicate, old and early replay releases do not
  restart it. It fires ``HOLE_TIMEOUT`` x 1,024 core cycles after the timer
  starts or restarts. A ``HOLE_TIMEOUT`` write applies from the next cycle,
  so a timer already past the new value fires at once.
* An MPDU takes ``OWN_MLD_*`` and ``AP_MLD_*`` all at once, when the parser
  allocates it in staging, after its MAC and CCMP or GCMP header have arrived.
  Output back-pressure can delay the allocation for any time. A write to one
  of these registers takes effect in the block before its ``reg_ack`` and
  changes that register alone. After a sequence of writes an MPDU therefore
  uses the values after some prefix of the sequence, in the order written.
  After ``LO`` then ``HI`` it uses the old address, the new ``LO`` with the
  old ``HI``, or the new address, and never the new ``HI`` with the old
  ``LO``. An MPDU whose first byte is accepted on the receive stream after a
  write's ``reg_ack`` uses the value of that write or of a later one. An MPDU
  whose first plaintext beat was accepted before the write's ``reg_req`` rose
  had been allocated by then, so it used the value before the write. Any MPDU
  in between may use either. MPDUs that keep the received addresses (group
  addressed, of an unmarked context, or not decrypted) are not affected. The
  host's steps are given in Association with an AP MLD.
* An MPDU takes its key map entry, and with it the context, its key and its
  mark, from the lookup made for its allocation. The lookup is made again in
  every cycle until then, and a ``KEYMAP`` write takes effect when it is
  carried out, before its ``reg_ack``. The bounds are those of the
  MLD registers. An MPDU whose first byte is accepted after the write's
  ``reg_ack`` uses the new entry, one whose first plaintext beat was accepted
  before the write's ``reg_req`` rose used the old entry, and any MPDU in
  between may use either. A key map write that moves an entry between a
  marked and an unmarked context therefore changes the addresses together
  with the key.
* The install holds its context from the cycle in which the ``INSTALL``
  write is carried out, and writes the mark one cycle later. The parser does
  not allocate an MPDU of a held context, so no MPDU is allocated with the
  new mark and the old key, or with the old mark and the new key.

Scan
----

``scan_en`` high shifts the 16 chains, ``scan_in[i]`` to ``scan_out[i]``, on
both clocks running in phase at 100 MHz. Chains differ in length by at most
one flop. ``scan_out`` is 0 in functional mode at the RTL level and carries
the chain outputs in the netlist.
