Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it. Each fault below was shown by a failing case, and
the plan was changed. The last column names the test or run that covers it.
Bench runs are ``+test=NAME`` entries of the top-level testbench.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Ref.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With 15,000 cells a lane, "nearest 80,000 placed cells" picks three
       lanes, which carry 2.33 bytes a cycle against a block figure of 3,000
       per 1,000 cycles.
     - serious
     - Throughput is judged per lane (at least 750 bytes per 1,000 cycles).
       ``LANES`` is read from ``CAPABILITY`` and set by cell count alone.
     - ``workload`` run (``FIGURE ccmp_bytes_per_kcycle``, ``FIGURE lanes``);
       sign-off goal
   * - R2
     - Table S-boxes (about 1,000 cells each) put four lanes and the key
       schedule at 120,000 cells, above what sign-off handles in one level.
     - serious
     - Composite-field logic S-box, cut by the round's pipeline register.
     - first synthesis, cells by unit (runs/)
   * - R3
     - A one-cycle round needs 920 to 1,020 ps in RVT against 684 ps, and
       SLVT on every S-box cone breaks the 35% cap.
     - serious
     - Round in two stages with two operations in flight; the tail becomes
       22 cycles against 25.
     - placed timing in RVT and LVT only (runs/); lane tail test
   * - R4
     - A release reads the PN row and writes it two edges later, when the
       release two behind must read; the macro has one port.
     - serious
     - Read in one cycle, write in the next, releases at most every other
       cycle; install writes take port cycles between releases.
     - release pipeline model (``make model``); ``r4`` run
   * - R5
     - A 1,500-byte MPDU with PN 1,000 and a bad FCS passes MIC and PN and
       sets the counter, so the good retry is dropped as a replay.
     - serious
     - Verdict is FCS and MIC together; a failed descriptor never takes a
       slot, moves a window or writes a counter.
     - ``r5`` run
   * - R6
     - ``rx_tlast`` 800 bytes into a 1,546-byte MPDU in a lane leaves the lane
       and the drain waiting for ever; out-of-range lengths give negative or
       oversized payloads.
     - serious
     - The parser closes a cut MPDU, zero-fills its allocation and marks it
       aborted; lengths outside 14 to 11,454 start no MPDU.
     - ``r6`` run
   * - R7
     - A rekey clears the counters while old-key frames wait behind a hole;
       they later set the counter to 5,000,020 and every new-key frame of the
       TID fails as a replay.
     - serious
     - The install waits for the context to drain, forcing window moves on
       its sessions, and writes the counters behind the last release.
     - message model (``make model``); ``r7`` run
   * - R8
     - A group key's starting PN written after the install lets a replayed
       broadcast frame with PN 500 through in the 60 cycles between.
     - serious
     - The starting PN is written before the install command; the context
       stays held until the counter writes retire.
     - ``r8`` scenario, in the ``vectors_r8`` run
   * - R9
     - With both toggles at 1, a core reset alone clears one toggle, which
       reads as an acknowledge of stale data, and the core then replays the
       last access.
     - serious
     - Either reset clears both halves of the handshake; ``reg_ack`` stays
       low during a core reset.
     - ``resets`` run

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Ref.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - An 11,454-byte MPDU of session 0 and a 100-byte one of session 1: the
       second's descriptor passes its checks and leaves about 12,000 cycles
       before its plaintext, which must drain behind the first. A DMA that
       takes the descriptor as completion hands the host an empty buffer.
     - serious
     - The drain hands a completion to the reorder stage only after the last
       plaintext beat has been accepted. The interface specification states
       the order.
     - ``order`` run; the bench checks every descriptor against its
       plaintext
   * - S2
     - Window 0 to 127 with SN 0 missing: the resent SN 0 (1,500 bytes) and
       SN 128 (100 bytes) enter back to back; SN 128 finishes first, moves the
       window and passes the counter, and the acknowledged SN 0 is dropped.
     - serious
     - Completions reach the reorder stage in arrival order through the
       drain. Moves from BAR, hole timeouts and installs wait until every
       earlier MPDU has completed.
     - ``order`` run; message model
   * - S3
     - The delimiter check rejected lengths below the shortest protected MPDU
       (44 bytes), so a 24-byte BlockAckReq and a 30-byte QoS Null were lost,
       and each 4-byte padding delimiter became a failed MPDU.
     - serious
     - Zero-length delimiters are skipped with no allocation. Lengths 14 to
       11,454 are accepted; the protected minimum is applied by the parser
       once it has seen the Protected Frame bit.
     - ``r6`` run
   * - S4
     - An unprotected QoS Data frame with a session's TID and SN 1,100 counted
       as a good MPDU beyond the window and moved the encrypted session's
       start to 973, losing SN 100 to 972.
     - serious
     - Only a good MPDU decrypted under the session's context (or an
       unprotected one while that context has no key) takes part in the
       window. Others are released in arrival order and never take a slot,
       move a window or write a counter.
     - ``order`` run
   * - S5
     - Both toggles at 1, ``rst_n`` falls at 0 ns, ``reg_clk`` edges at 4, 9,
       14 and 19 ns: the cleared acknowledge passes the synchronizer and
       raises ``reg_ack`` at 14 ns, before the core reset reaches the register
       side at 19 ns, for a write that never happened.
     - serious
     - ``reg_ack`` is blocked by the synchronized core reset taken before its
       distribution register, and the synchronized acknowledge passes two
       more ``reg_clk`` stages, so the block acts first.
     - ``resets`` run
   * - S6
     - Each receive packet was one link's whole PPDU. Link 0's PPDU arrives
       over up to about 5 ms, and while it is on the stream links 1 and 2
       must hold their whole PPDUs (about 2.4 MB at a third of the peak). No
       receive FIFO holds that, and a cut-through FIFO leaves the stream at
       one link's rate for the PPDU's length.
     - serious
     - A packet holds whole subframes of one link, and the stream can change
       link between any two packets. The links' receive logic cuts at
       subframe boundaries with the scanner's own delimiter rules. The
       scanner keeps nothing from one packet to the next, so the RTL needed
       no change.
     - ``interleave`` run

Review of the receive-stream change
-----------------------------------

The change of S6 was reviewed against the requirements and the changed
interface and design specifications alone. The findings and what became of
them:

.. list-table::
   :header-rows: 1
   :widths: 5 45 50

   * - Ref.
     - Finding
     - Outcome
   * - S6.1
     - The text said that interleaving changes no arrival order. Across
       links the stream order is the arrival order, so a context keyed on
       two links sees a different replay (L0 PN 10, L1 PN 12, L0 PN 11 makes
       PN 11 a replay; L0 PN 10 and 11, then L1 PN 12 does not), and a
       session fed by two links can flush or drop a different MPDU.
     - Fixed in the text: only the cutting of one link's A-MPDU into
       packets changes nothing. Across links, ``arrival``, the windows and
       the replay check follow the stream order.
   * - S6.2
     - A "subframe boundary" was not defined in the scanner's terms. A
       delimiter with a good CRC and length 6 (a length error) followed 4
       bytes later by a valid-looking delimiter of length 300 gives a
       different result when the link cuts after 12 bytes than when it does
       not.
     - Fixed in the text: a legal cut is a 4-byte offset at which the
       scanner's walk has no MPDU open, and the link walks with the
       scanner's own rules.
   * - S6.3
     - Keeping everything up to the next valid delimiter in one packet
       could hold the stream on one link for the rest of a long PPDU.
     - Fixed in the text: while the walk is searching, every 4-byte offset
       is a legal cut.
   * - S6.4
     - When a link may end a packet inside an MPDU, and where its next
       packet starts, was not said. A next packet that started at the cut
       byte would shift the 4-byte grid.
     - Fixed in the text: only when the link cannot deliver the rest; the
       next packet starts at a later legal cut or a new PSDU, and lost data
       inside a packet is marked with ``rx_tuser[3]``.
   * - S6.5
     - The scanner paragraph left open where the held word of a cut MPDU
       goes, and "set again" for the receive-error flag could be read as
       set to 1, marking the next MPDU.
     - Fixed in the text, matching the RTL's walk.
   * - S6.6
     - The longest time ``rx_tready`` stays low was not given. With small
       receive FIFOs a stall holds all three links: staging full behind an
       11,454-byte CCMP-128 MPDU (about 14,300 lane cycles), or a key
       install that waits for every MPDU of its context to leave.
     - Open. The integration notes give the measured stall figures where a
       run has measured them.
   * - S6.7
     - ``rx_tuser[1:0]`` constant within a packet, packets of padding only,
       "the block" where only the scanner keeps nothing, and step 1 of
       normal operation still naming one A-MPDU.
     - Fixed in the text.

Review of the early replay check
--------------------------------

The early replay check of M3 was reviewed against the requirements and the
changed interface and design specifications alone. The findings and what
became of them:

.. list-table::
   :header-rows: 1
   :widths: 5 45 50

   * - Ref.
     - Finding
     - Outcome
   * - M3.1
     - The AAD masks the sequence number, so a captured frame can be resent
       with any sequence number. One whose PN is above the counter (held in
       the window or still in flight) passes the early check and can move
       the window, take a free slot or fill WinStart ahead of the genuine
       MPDU. (serious)
     - Open. The texts now claim only frames whose PN is not above the
       counter, and say that the rest acts on the window as at the
       standard's receiver. A check of a window move against the highest PN
       held in the session would close part of it and is not in this
       release.
   * - M3.2
     - A genuine MPDU fails the early check when a frame of its context and
       class was released outside the session first (a session-start race,
       HE dynamic fragmentation, non-QoS data on TID 15). At WinStart or in a
       free slot it then leaves a hole, which with ``HOLE_TIMEOUT`` at 0 only
       a BAR write or a later MPDU beyond the window clears. (serious)
     - Stated in the texts, with the outcome against release 1.0. The
       integration notes give the host's rules for sessions (session written
       before the ADDBA Response, no dynamic fragmentation, a non-zero hole
       timeout, no session on TID 15, BAR to clear a hole). The ``windows``
       part of ``m3_windows`` has a genuine MPDU that fails early behind a
       fragment.
   * - M3.3
     - Descriptor back-pressure now stops every decrypted session
       completion, since its probe waits for the releases ahead of it, and
       the cost in cycles was not given. (moderate)
     - Stated in the texts: WINDOW lasts at least four cycles instead of
       one, and completions stop once about two descriptors wait. The
       ``m3_windows`` run plays with 20% back-pressure on both output
       streams, and the throughput runs of throughput-03 give the rates.
   * - M3.4
     - The probe compares the macro output in the cycle after the read,
       a new path in a layout-level ECO, with no slack given. (moderate)
     - The slack is in the ECO's run record (eco-01) and in signoff-05.
   * - M3.5
     - While a key install runs, the context's installed flag is clear, so
       unprotected frames that the key map sends to that context join its
       session as if the context had no key, with no PN to check. (moderate)
     - Fixed in release 2.1: a session's context counts as keyed while an
       install of it runs, so such a frame leaves at once outside the
       session. The ``requests`` case of the ``r5`` run sends one after and
       one ahead of the ``INSTALL`` write, and fails on release 2.0's RTL.
       From release 2.2 the key state is the one in the frame's allocation
       cycle, its place among the requests, so a frame allocated before a
       context's first install stays in the session.
   * - M3.6
     - The texts said both that an early failure would be a replay in
       release 1.0 and that a retransmission of one is now a replay where
       release 1.0 gave ``old`` or ``duplicate``. (minor)
     - Fixed in the text: an MPDU that fails the early check would fail the
       check at release in this block.
   * - M3.7
     - Where an early replay is counted was not said, and the host cannot
       tell it from a replay found at release. (minor)
     - Fixed in the text: ``CNT_REPLAY`` counts both, ``CNT_WINDOW`` neither.
       The descriptor does not tell them apart.
   * - M3.8
     - "Descriptors of MPDUs in a block-ack session leave in sequence order"
       no longer holds. (minor)
     - Fixed in the text: failed, duplicate, old and early replay
       descriptors leave in arrival order, and the host places them by
       ``arrival`` and ``sn``.
   * - M3.9
     - Several rows of the case table were inexact (links, hole timeout,
       Extended Key ID, order across the sequence-number wrap, and the probe
       made for every decrypted session MPDU). (minor)
     - Fixed in the text.
   * - M3.10
     - The clause that forbids fragmenting under an HT-immediate agreement
       was cited as 10.2.7. (minor)
     - Cited as IEEE Std 802.11-2020, 10.2.6, from a secondary source that
       quotes it. The standard's own text was not read.
   * - M3.11
     - The requirements keep an ECO's RTL change as a patch in ``eco/``
       applied to a copy of the frozen RTL, and want a pipeline that reads
       protocol state model-checked. (moderate)
     - The current RTL is in ``rtl/`` and release 1.0's RTL is kept as a
       copy in ``release/1.0/``, from which the flow rebuilds release 1.0's
       layout. ``eco/`` holds the patch that the flow applies to that
       layout. The release pipeline model has the probe (``EARLY_CHECK``).

Found by the protocol models
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Ref.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A good MPDU beyond the window moves the start and is written to its
       slot at once, while the move still has to read that slot out: SN 5
       then SN 133 overwrites SN 5; SN 3 then SN 130 releases SN 130 first
       and SN 3 fails as a replay.
     - serious
     - A completion beyond the window starts the move and is written once
       the read-out has reached the new start.
     - release pipeline model; ``r7`` run
   * - M2
     - With ``desc_ready`` low, an install writes the new-key counters while
       an old-key descriptor sits between its slot and its PN read; it then
       passes against 0 and sets the counter to 5,000,102.
     - serious
     - The install waits until the context's descriptors have left the
       descriptor stream.
     - release pipeline model; ``r7`` run
   * - M3
     - A replay of a captured frame more than 2,048 sequence numbers old
       looks beyond the window and, since its PN is checked only at release,
       moves the window and drops good frames behind it. A replay at WinStart
       or into a free slot likewise turns the genuine MPDU of that sequence
       number into ``old`` or ``duplicate``.
     - moderate
     - Fixed for every captured frame whose PN is not above the replay
       counter (every frame already released): the early replay check
       releases it at once with ``replay`` before it takes part in the
       window. A frame not yet released, resent with another sequence
       number, stays open (M3.1).
     - ``m3_windows`` run (fails on release 1.0's RTL in m3-01, passes on
       the ECO layout in signoff-05); release pipeline model with
       ``EARLY_CHECK``

Found after release 1.1
-----------------------

The plan and releases 1.0 and 1.1 built the AAD and nonce from the addresses
in the received header alone.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Ref.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M4
     - The client, a non-AP MLD on three links, is associated with an AP
       MLD. An individually addressed QoS data frame from the AP MLD arrives
       on a link whose addresses differ from the MLD addresses. The AP MLD
       built its AAD and nonce from the MLD addresses (IEEE Std
       802.11be-2024, 12.5.2.3.3), the block from the link addresses in the
       header, so the MIC fails and the MPDU leaves with ``mic_error``. Every
       such frame fails, on every link whose two addresses are not both the
       MLD addresses.
     - serious
     - For the individually addressed frames of the contexts that the host
       marks at install, the AAD takes the MLD addresses from new registers
       in Address 1 and 2, and in Address 3 where it holds the BSSID (To DS
       and From DS both 0, or any A-MSDU), and
       the nonce takes the AP MLD address in Address 2 (interface
       specification, Nonce and AAD). This is an RTL change after the
       freeze, made as a functional ECO (release 1.2).
     - ``mld`` run (fails on release 1.1's RTL in mld-01, passes on the
       release 1.2 RTL, and on the synthesized and final netlists of the ECO
       layout in sign-off's ``gatesim`` of signoff-07)

Open points of release 1.2:

.. list-table::
   :header-rows: 1
   :widths: 5 45 50

   * - Ref.
     - Finding
     - Outcome
   * - M4.1
     - The rule was taken from secondary sources that quote or implement
       IEEE Std 802.11be-2024, 12.5.2.3.3, 12.5.2.3.4 and 12.5.4.3.4, and the
       address fields of IEEE Std 802.11-2020, 9.3.2.1 from secondary sources
       too. The standards' own text was not read. The first release 1.2 RTL
       took the AP MLD address for Address 3 only when To DS and From DS
       were both 0. Two of the sources take it whenever Address 3 holds the
       link's BSSID, which includes an MPDU that carries an A-MSDU with From
       DS set. With that RTL every such MPDU would fail with ``mic_error``
       on a link whose BSSID differs from the AP MLD address. (serious)
     - Address 3 is settled by two RTL changes. The block now also takes the
       AP MLD address for Address 3 in every A-MSDU, whose Address 3 holds the
       BSSID whatever its DS bits, four-address A-MSDUs included, as the
       address comparison of one of those sources does (interface
       specification, Nonce and AAD). The rule as a whole still rests on secondary sources
       and stays open until it is checked against the standards' own text.
   * - M4.2
     - The requirements keep an ECO's RTL change as a patch in ``eco/``
       applied to a copy of the frozen RTL (M3.11). (moderate)
     - Open. Release 1.2 keeps the arrangement of release 1.1. The current
       RTL is in ``rtl/``, the RTL of the layout that the ECO starts from is
       kept as a copy from which the flow rebuilds that layout, and ``eco/``
       holds the patch that the flow applies to it.
   * - M4.3
     - The five registers of release 1.1's ECO are plain flops and are not on
       the scan chains. (moderate)
     - Fixed. Release 1.2 put them and its 243 new registers on the 16 scan
       chains, which now hold 867 or 868 flops (run eco-02). The own scan
       shift check shifted through all 16 chains of the release 1.2 layout
       in signoff-07 (13,884 flops, lengths 867 to 868).

Review of the release 1.2 texts
-------------------------------

The texts of the MLD rule, the parts of the interface and design
specifications that release 1.2 changed, were reviewed against the
requirements. The review saw only the requirements and those changed texts,
not the RTL, the reference model, the testbench, the runs or the standards'
text. As a cross-check it read one public implementation of the rule, which
does not stand in for the standard. The findings and what became of them:

.. list-table::
   :header-rows: 1
   :widths: 5 45 50

   * - Ref.
     - Finding
     - Outcome
   * - M4.4
     - The rule was never checked against the standard's text. The
       reference model, the RTL and the ``mld`` run share one reading of
       secondary sources, so their agreement shows nothing about the
       standard, and the worked example gives addresses only, with no key,
       PN, AAD bytes or MIC. (serious)
     - Open, with M4.1. The specification now says that the three follow
       one reading. It closes when each rule is checked against the
       published subclauses (CCMP and GCMP AAD and nonce, the address
       table) with their list items quoted here, and when known-answer
       vectors from an implementation other than the model are added for
       each cipher (three-address MSDU and A-MSDU, four-address MSDU and
       A-MSDU, a fragment), with the full AAD and nonce bytes in the
       example.
   * - M4.5
     - In a four-address A-MSDU, Address 4 holds the BSSID, a link address,
       and the block keeps it. The AAD then holds a link address, against
       the text's claim that a marked frame's AAD holds none and decrypts on
       any link. (moderate)
     - The contradiction is fixed in the text (interface, Nonce and AAD;
       specification, the rows Four-address frames and Retransmission on
       another link), which now excepts four-address A-MSDUs. Open: whether
       the standard replaces Address 4. It closes with the standard's text
       (M4.4), then either an RTL change that takes ``AP_MLD`` for Address 4
       of a four-address A-MSDU or a stated exception, and a vector for the
       case.
   * - M4.6
     - The block decides that Address 3 holds the BSSID from the DS bits and
       the A-MSDU bit, where a public implementation compares values and uses
       the MLD addresses only with To DS or From DS set. The readings differ
       for a From DS frame with one MSDU whose source address is the AP's
       link address. (moderate)
     - Listed as a departure in the text (interface, Nonce and AAD;
       specification, Other To DS and From DS values). Open: which reading
       the standard takes, and whether the first select should need To DS
       or From DS. It closes with the standard's text (M4.4) and, if the
       standard compares values, an RTL change or a stated limit.
   * - M4.7
     - The host was told to write the MLD registers while no marked context
       is installed or no marked MPDU is in the block. After the first
       association neither can be met or observed, because no register shows
       a context's MPDUs and no context can be uninstalled. No reassociation
       sequence and no consequence of breaking the rule were given.
       (moderate)
     - Fixed in the text (interface, Association with an AP MLD;
       specification, Register writes in flight; integration notes, Changes
       in release 1.2). The host clears the key map entries that name marked
       contexts and waits for ``reg_ack``, writes the MLD addresses, installs
       with the mark and then writes the key map entries, at every
       association, reassociation or move. If it does not, only MPDUs of
       marked contexts allocated during the writes can fail, with
       ``mic_error``. The ``mld`` run writes new addresses once every MPDU of
       a marked context has left, not with this sequence.
   * - M4.8
     - "Any MPDU in between may use either" allowed every combination of old
       and new words, while the design gives only the values after a prefix
       of the writes. The old-value bound through the descriptor was weak,
       since a session descriptor can be held without limit. (moderate)
     - Fixed in the text (interface, Details; specification, MLD addresses).
       An MPDU takes the registers' values all at once at its allocation,
       after a prefix of the writes in order, and an MPDU whose first
       plaintext beat was accepted before the write's ``reg_req`` rose used
       the old value. Open: an assertion on the job's address bytes against
       the order of the writes, or a testbench check with writes in flight,
       for the prefix property.
   * - M4.9
     - The interface gave no rule for a key map write against MPDUs in
       flight, yet the release 1.2 texts, and the host sequence of M4.7,
       depend on one. (moderate)
     - Fixed in the text (interface, Details; specification, MLD addresses
       and the row Key map writes). The lookup made for the allocation
       counts, with the same bounds as a write of the MLD registers.
   * - M4.10
     - The texts marked a key by whether the AP is affiliated with an AP
       MLD. What counts is whether the association was a multi-link setup,
       so a key of a single-link association with an AP of an AP MLD would
       be marked and its frames would fail. (moderate)
     - Fixed in the text (interface, Registers, Key install and Association
       with an AP MLD; specification, Unmarked context; integration notes).
   * - M4.11
     - The host's duties named only the peer. The delivered header keeps
       link addresses in Address 1, 2 and, where it holds the BSSID, 3.
       Duplicate detection and reassembly keyed on Address 2 break across
       links, copies sent again on other links count as replays outside a
       session, and the texts assume that such a copy keeps its PN.
       (moderate)
     - Fixed in the text (interface, Nonce and AAD; specification,
       Retransmission on another link and Fragments; integration notes): the
       link addresses the host must translate, duplicate detection and
       reassembly keyed on context, TID and sequence number, ``CNT_REPLAY``
       counting such copies, and the ``retry`` bit not covered by the MIC.
       Open: the standard's rule on the PN of a copy sent on another link
       was not checked. The texts say that the block assumes it is kept.
   * - M4.12
     - One marked context now carries a TID's traffic from three links.
       Outside a session an AP MLD that sends on two links at once can have
       a higher PN arrive first, and the genuine lower-PN MPDU then fails as
       a replay. The block has four sessions only. (moderate, depending on
       the standard's rule)
     - Open. It needs the standard's rule on sending one TID on several
       links without a block-ack agreement. Then either a host rule (a
       session for every TID that the AP MLD may send on more than one
       link, and what happens when more than four are needed) is stated, or
       the block is changed.
   * - M4.13
     - The interface said that a frame from any other transmitter fails with
       ``mic_error``. A copy of a genuine frame passes the MIC with any
       Address 1 and 2, and only the replay check stops it. (minor)
     - Fixed in the text (interface, Nonce and AAD; specification, Wrong
       MLD address): Address 1 and 2 of a delivered marked frame are not
       authenticated.
   * - M4.14
     - The read of ``CONTEXT[2]`` during an install, bits [31:16] of the
       ``_HI`` registers, and whether MLD register writes wait for an install
       were not defined. (minor)
     - Fixed in the text (interface, Registers and Key install;
       specification, Key install and the row Key install).
   * - M4.15
     - "Behaves exactly as release 1.1" rested on release 1.1's software
       writing 0 into a bit that its interface left reserved without a rule,
       and was not checked cycle by cycle. (minor)
     - Fixed in the text as far as a text can (interface, Registers and
       Nonce and AAD). Reserved bits read 0 and must be written as 0. The
       claim holds for software that writes 0 into ``INSTALL[5]``, and the
       text says that the 11 runs of release 1.1's cases pass on the release
       1.2 RTL with every mark at 0, checking the outputs' contents. Open: a
       cycle-by-cycle comparison with release 1.1 on its testbench, or an
       equivalence run between the two netlists with ``INSTALL[5]`` held at
       0.
   * - M4.16
     - The host steps left out the group key of each link, links added or
       removed later, and which links are mapped and when. (minor)
     - Fixed in the text (interface, Association with an AP MLD; integration
       notes).
   * - M4.17
     - TDLS frames on a link whose entry names the marked context fail with
       ``mic_error`` and count in ``CNT_MIC``, and the one pair of MLD
       registers allows one multi-link association at a time. Neither was
       stated. (minor)
     - Fixed in the text (interface, Nonce and AAD and Association with an
       AP MLD; specification, Other To DS and From DS values; integration
       notes). TDLS frames cannot be decrypted, as in release 1.1.
   * - M4.18
     - The row on management frames stated the standard's coverage as a
       fact. (minor)
     - Fixed in the text (specification, Management frames). The block does
       not decrypt protected management frames, so whatever rule applies to
       them is the host's.
   * - M4.19
     - The pages cited IEEE Std 802.11-2020 and IEEE Std 802.11be-2024 with
       different numbers for the same procedures, and the new citations had
       no titles. (minor)
     - Fixed in the text (interface, Nonce and AAD; specification, MLD
       addresses and the standard). The IEEE Std 802.11-2020 citations carry
       their titles, and one sentence gives the secondary sources'
       explanation, that the amendment's numbers follow IEEE Std 802.11-2024,
       where CCMP is 12.5.2 and GCMP 12.5.4. The amendment's citations have
       no titles, and neither numbering was checked against the standards'
       text.
   * - M4.20
     - The stall promise is 24,000 cycles, but the receive FIFOs were sized
       from the measured 12,907 cycles (about 13.8 KB where the promise needs
       about 25.7 KB), and no testbench run comes near the bound. (moderate)
     - Fixed in the interface (Timing). The bound is derived, the
       measurement is one traffic pattern, and FIFOs that cover the promise
       need about 25.7 KB. Open: the integration notes (Receive FIFOs, Open
       and weak points) still size the FIFOs from the measured stall, and no
       directed testbench run drives a stall to the worst case.
   * - M4.21
     - The interface counted the CCMP-128 tail from the lane's input, one
       cycle after the specification's point, and gave an internal figure on
       a page of port behaviour. (minor)
     - Fixed in the text (interface, Timing; specification, CCMP-128 tail).
       The promise counts from the last block leaving staging, as the
       specification does, and says that the figure cannot be seen at the
       ports. The monitor's points were then matched cycle by cycle (run
       tail-01). Its start is the cycle in which the bank's output register
       holds the block's second word, since staging drives the lane's
       ``rvalid`` from that register, and its end is the verdict register,
       so both counts give the table's 23 cycles. "Lands in the lane" was
       wrong wording. The 30% gaps trial's 25-cycle job had two key copy
       writes just before the start, which the monitor did not count. The
       contention that the tail excludes is now stated exactly, the monitor
       classes jobs by it, and the sweep of ``tests/lane_tail/sweep.sh``
       (run tail-01) found every job without contention at 23 cycles. No
       RTL change.
   * - M4.22
     - The rows on the plaintext rate and the receive stall were not exact.
       "Only its last beat can wait" clashed with in-order drain and left
       out the MPDU's own FCS result, one stall cause did not parse, and
       core reset was missing. (minor)
     - Fixed in the text (interface, Timing). Both rows are conditions at
       the ports, core reset included. The last beat's wait for the MPDU
       ahead of it has no bound.
   * - M4.23
     - The ECO's flops, their place in the scan chains and the chain lengths
       were not stated, and no review of the change was recorded. (minor)
     - Fixed in the text (specification, Scan and clock gates and Changes
       after the freeze). The 243 new registers and release 1.1's five
       joined the 16 chains, which now hold 867 or 868 flops. This table
       records the review of the change's texts, which did not see the RTL.
   * - M4.24
     - The invariant between the mark and the key across an install was
       implied but not stated, and the texts named no assertion for it.
       (minor)
     - Fixed in the text (specification, MLD addresses and Key install;
       interface, Key install and Details). The hold comes one cycle before
       the mark and allocation waits while the context is held, so no MPDU
       is allocated with the new mark and the old key, or the reverse. Open:
       an assertion, and a directed test with the ``INSTALL`` write in each
       cycle around an allocation.

Review of the derivative rxsec_s32
----------------------------------

Before its layout, the plan of ``rxsec_s32`` (RTL change, allocation rule,
floorplan plan) was reviewed against the requirements and the specification.
The review saw only those and the RTL change, no testbench, flow, run or other
document, and ran nothing. The findings and what became of them:

.. list-table::
   :header-rows: 1
   :widths: 5 45 50

   * - Ref.
     - Finding
     - Outcome
   * - M5.1
     - The derivative departs from the requirements' staging of 16 KB in
       eight banks, their SRAM count and the frozen outline, and the
       repository then holds two designs. The notch grows with the outline
       (about 118 x 89 um against 105 x 78 um). (serious)
     - Stands as a decision of the derivative's own requirements, which are
       locked beside ``rxsec``'s with their own limits. ``rxsec`` keeps its
       outline, SRAMs and layout byte for byte (run release-eq-01). Open:
       the notch of ``rxsec_s32`` follows the L's proportions, not the
       MAC memories' size in um, which the chip floorplan must allow for.
   * - M5.2
     - The reason given for 32 KB did not hold. The early start needs only
       the largest MPDU to fit, so eight banks could use it, and the review
       estimated about 1,380 bytes per 1,000 cycles for that. (serious)
     - Fixed in ``rxsec``'s release 1.3. The configuration package sets
       the early start, and it is on in both designs (specification,
       Allocation). Measured on the release 1.3 RTL (run throughput-r13-01):
       1,387 payload bytes per 1,000 cycles with 11,454-byte CCMP-128
       MPDUs, against 795 in release 1.2 and 1,591 for ``rxsec_s32``, and
       1,985 with GCMP-256 against 1,136. A scratch copy had given the same
       figures before (run early-start-01). The derivative keeps 32 KB,
       which holds two such MPDUs in the lanes at once.
   * - M5.3
     - No planned check could see an overwrite of unfreed words, because the
       oldest region's header is not read again once the lane has its job.
       A mutant of the room bound would survive. (moderate)
     - Fixed in the RTL: two assertions in the parser hold the words in use
       to the staging size and every write to a free word. They add no cell
       (``rxsec``'s netlist is unchanged). Open: a cover point on the last
       free word, and a small model of the allocation with the registered
       checks.
   * - M5.4
     - The 44,000-cycle stall bound did not follow from the rule, which
       bounds the lane work to be freed by (255 + 1,436) words, and key
       installs of other contexts hold the lanes during a stall, so neither
       bound held under the promise's own conditions. (moderate)
     - Fixed in the interface (Timing): 20,000 cycles for ``rxsec_s32``,
       derived from the rule, FIFOs of about 21.4 KB, and both promises
       now hold while no key install is in progress, which also corrects
       ``rxsec``'s text. Open: a directed run that drives the stall towards
       the bound.
   * - M5.5
     - The drain's place was not given, and its same-cycle grant and the
       banks' clock gate enables could span the bank array both ways.
       (moderate)
     - Judged at placement and in sign-off's timing. The drain's cells sit
       in the strip under the banks and beside them, and no drain path is
       among the worst: at global route the staging-to-drain paths had
       +87.5 ps, and sign-off's worst setup path of the final layout
       (+27.4 ps at SS) is the reorder stage's, with the drain's completion
       length and fence next at +30.6 and +31.2 ps. No RTL change was made.
   * - M5.6
     - The bottom arm left the PN SRAM's pins facing the back of the last
       bank column about 7 um away, and the descriptor pins little edge
       near the replay check. (moderate)
     - Fixed in the floorplan (run s32-03). The ingress column left of the
       banks is 10.8 um instead of 37.8, since the scanner and parser sit in
       the upper arm, so the PN SRAM's pins face a 33.2 um channel. The
       descriptor pins stand on the bottom edge between and beside the
       reorder SRAMs, and the descriptor outputs met their budget in the
       flow's timing.
   * - M5.7
     - Banks 12 to 15, the reorder and PN SRAMs and the register block all
       sit by the inner corner, and the return path from bank 15 to lane 0
       runs about 270 um in one cycle. Moving the scanner and parser into
       the upper arm would let the banks start at the left edge. (moderate)
     - Judged at global route (floorplan notes, rxsec_s32). With the narrow
       ingress column only the last bank column stands under the notch, the
       inner corner is not crowded, and global routing had 828 gcell edges
       over the adjusted capacity, all with free tracks, against 1,225 with
       the wider column. The return muxes into the lanes had about +50 ps at
       global route, so no register was added and the tail stays at 23
       cycles. The scanner and parser were not moved by guide, the placer
       put them in the upper arm.
   * - M5.8
     - ``rxsec``'s release 1.2 rebuild depends on the edited RTL: new
       mutants, a constant register, and no run planned for the byte for
       byte rebuild. (moderate)
     - Fixed. The room flag exists only in the larger staging's generate
       branch, the two netlists are equal byte for byte and proved
       equivalent, and a clean build gave release 1.2's DEF and netlist
       (run release-eq-01). ``make check-release`` and ``make
       equivalence-release`` run in CI. ``rxsec``'s mutant draws on the new
       RTL are recorded in the verification notes.
   * - M5.9
     - Two files define the configuration package, and nothing but the
       flow's SRAM count stops an ``rxsec_s32`` RTL run on eight banks.
       Software cannot tell the designs apart. (minor)
     - Open. The derivative's bench would miss its throughput goal on eight
       banks (795 against 1,067), and no port field changes, so no
       capability field was added.
   * - M5.10
     - The wrapper prefixes every instance path with ``u_rxsec``, and the
       specification named ``LANES`` as the top's parameter. (minor)
     - Fixed in the text (specification, Units). The derivative's
       constraints, crossings and flow name the prefixed paths, and its
       hand-off netlist is flat.
   * - M5.11
     - The case table missed installs, cut MPDUs, wrap-around, held outputs
       and tags. (minor)
     - Fixed in the text (specification, Allocation).
   * - M5.12
     - Texts disagreed (1,432 against 1,434 words, one cycle in eight), and
       the stall promise does not allow for the cycles by which the parser's
       registered checks lag a free. (minor)
     - The figures are fixed in the text. Fixed in the interface (Timing)
       for release 1.3: the list of stall causes allows three cycles after a
       free of staging and four after a freed tag, and the derivation of the
       20,000-cycle bound, now the same for both designs, adds them. Run
       throughput-r13-01 traced the lag in the RTL (3 cycles in all 80
       frees that ended a wait for room or for the start window, 4 in the
       11 tag frees printed). Open: a receive beat with two records and a
       pad word as the first write after a free, which add a cycle each,
       were not traced.
   * - M5.13
     - ``reg_clk`` and ``reg_rst_n`` enter on the left edge, far from the
       register port on the notch edge. (minor, unsure)
     - Kept as in ``rxsec``: both clocks and resets enter on the left edge,
       and the register port's paths met the 2.0 ns budget on ``reg_clk``
       with more than 0.47 ns to spare in sign-off's timing of the final
       layout. Moving ``reg_clk`` to the notch edge would shorten its tree
       but was not tried.

Review of release 1.3
---------------------

Before its layout, the plan of ``rxsec`` release 1.3 (the tail finding, the early
start in eight-bank staging, the fresh layout) was reviewed against the
requirements, the specification and the interface specification. The review saw
only those and the plan, no RTL, testbench, flow, run or other document, and ran
nothing. The findings and what became of them:

.. list-table::
   :header-rows: 1
   :widths: 5 45 50

   * - Ref.
     - Finding
     - Outcome
   * - M6.1
     - The 256-word start window stops a long MPDU behind a medium one. With
       CCMP-128 MPDUs alternating 11,454 and 2,862 bytes, the review
       estimated about 998 bytes per 1,000 cycles against the links' peak of
       1,067, and the specification claimed that the lanes keep up at every
       length. (major)
     - Fixed. The start window is ``START_WORDS`` in the configuration
       package, 64 words in ``rxsec``, chosen from a sweep of the second
       length (run window-sweep-01), and 256 in ``rxsec_s32``, whose
       synthesized netlist is unchanged. The kept throughput case
       ``ccmp128_alternate`` requires 1,067 MPDU bytes per 1,000 cycles and
       gave 998 with 256 words (run throughput-r13-02) and 1,210 with 64
       (run throughput-r13-03). The specification (Throughput) now claims
       the table's cases and gives the split of medium MPDUs that a window
       of 128 words did not carry.
   * - M6.2
     - The receive-stall derivation covers only the wait for room, not the
       zero fill of an MPDU cut short or the reorder stage's read-out ahead
       of a free. (minor)
     - Fixed in the interface (Timing) with a higher promise. The
       derivation counts the zero fill and the reorder stage's read-out and
       uses the two lanes' parallel work. It gives about 19,820 cycles in
       ``rxsec`` and 22,130 in ``rxsec_s32``, so the promise rises from
       20,000 to 24,000 cycles in both designs and the receive FIFOs from
       about 21.4 to 25.7 KB (integration notes). Directed throughput cases
       gave stalls of 12,269 cycles (``stall_fill``, the review's case a),
       15,904 (``stall_fill_lanes``, the derivation's worst case) and
       11,498 (``stall_reorder``, case b, where a completion waited 390
       cycles behind a read-out of 127 descriptors), run throughput-r13-03.
       On ``rxsec_s32`` the same cases gave at most 12,425 cycles. Open: no
       case puts the read-out on a stall's critical path, none is built for
       ``rxsec_s32``'s staging, whose figure is the larger, and that
       design's bench still holds stalls to 20,000 cycles.
   * - M6.3
     - After a receive gap the room check can stop the writer with one word
       free, a stall cause that the interface's list did not give. (minor)
     - Fixed in the text (interface, Timing, and specification,
       Allocation). The condition is fewer than two free words in the
       previous cycle, so after a cycle without a write the writer can stop
       with one word free until the next free. Open: no directed case checks
       the attribution, because the bench's stall-cause check was not
       changed.
   * - M6.4
     - Whether a length-error record takes the start check is not stated,
       and W for the longest length exceeds ``rxsec``'s staging. (minor)
     - Fixed in the text. In the RTL a length-error record needs only a
       free tag (``allocate_error`` has no start or room term), in both
       designs and with ``EARLY_START`` off, and W is worked out only for
       valid lengths (specification, Allocation; interface, Timing). The
       throughput case ``length_error_records`` (delimiters of 12,000 and
       16,383 bytes with 54 words free) kept ``rx_tready`` low for at most
       62 cycles against its limit of 100, and 12,349 on a copy of the
       parser whose records take the start check (run throughput-r13-03).
       Not run with ``EARLY_START`` off.
   * - M6.5
     - Key copy writes before the last block leaves staging can stall the
       lane after its read request and lengthen the tail, with nothing
       contending inside the counted interval; the review's case gives 27
       cycles. (major)
     - Measured in the lane bench (run tail-02) with bursts of one to four
       key copy writes in consecutive cycles, the last from 12 cycles before
       the start to 24 after it. Every job took 23 cycles and exactly one
       more for each write in the specification's window, from two cycles
       before the read request of the last block's first word to three
       cycles before ``done``, and writes outside it added nothing. The
       review's case (writes six to three cycles before the start) took 27
       cycles with four writes in the window. A burst that begins before the
       window delays the read as a whole and leaves the tail at 23. Such
       writes are contention in both specifications, so the case does not
       miss the 25-cycle promise, and the RTL is unchanged. The key
       schedule's writes are at least five cycles apart, so one install puts
       at most four in a window and a tail takes at most 27 cycles, as in
       ``r4``. Holding key copy writes off while a lane is between its last
       block's read and its verdict would keep every tail at 23 and stays a
       possible change. The bursts are kept in the lane bench, which fails a
       job above 23 cycles and its writes in the window.
   * - M6.6
     - The monitor counts key writes in a window fitted to one trace rather
       than the lane's own stalls, and jobs whose MIC is not yet in staging
       go untimed and uncounted. (minor)
     - The monitor now prints each run's CCMP-128 job counts (timed, late
       MIC, cut by a core reset) and fails a run that issues CCMP-128 jobs
       and times none, or fewer than ``+tail_expect``. The sweep expects all
       24 jobs of each run. Both failures were seen on bad inputs
       (``tail_late_mic``, whose eight jobs all have a late MIC, and
       ``tail_sweep`` expecting 25), and the sweep keeps both runs. The
       window now ends three cycles before ``done``, because a write in the
       last two cycles stalls the lane after its last round (runs tail-01 and
       tail-02). The lane bench holds every job with writes to exactly 23
       cycles and one per write in the window, and fails with either end of
       the window moved (run tail-02). The specification (Key install) now
       gives the key bus (no register between the key schedule's output
       register and the lanes) and the write cadence (round key 1 five
       cycles after round key 0, then one every nine cycles). Open: the
       monitor still counts writes rather than the lane's stalls and holds a
       job to at most 23 cycles and its writes, so only the lane bench would
       catch a counted write that adds nothing. The run with the verdict
       delayed by a cycle was not repeated with the new window.
   * - M6.7
     - Both specifications still carried the old tail text: the start point
       "lands in the lane", the unexplained one-cycle difference and
       "meanwhile" as the contention rule. (minor)
     - The old text was replaced with run tail-01 (commit 501799a), which
       put the start at the bank's output register and the window in both
       documents. Run tail-02 read both again. The
       specification (CCMP-128 tail) now also gives the traced cycles (63
       and 86 cycles after issue, 23 cycles), the window's end three cycles
       before ``done`` and why writes outside the window add nothing, and
       the interface (Timing) gives the same window. The specification's
       "one row a cycle" for the key schedule was wrong and was replaced by
       the cadence (Key install). Neither document still says "lands in the
       lane", "meanwhile" or that the difference is not explained.
   * - M6.8
     - Window moves and session writes count an MPDU's arrival at its
       allocation, while the interface counts it when the MPDU starts on the
       stream, so an MPDU waiting for the start window can come out ``old``
       where the interface promises it in sequence. (minor)
     - Fixed in the text (interface specification, Reorder and replay and
       Details; specification, Reorder and replay). A ``BAR``, ``SESSION``
       or ``INSTALL`` write and a hole timeout meet the MPDUs at their
       allocation. An MPDU whose first byte is accepted after the write's
       ``reg_ack`` comes after it, one whose first plaintext beat was
       accepted before ``reg_req`` rose comes before it, and either order is
       allowed in between. The reset run now places a ``BAR0`` write in 100
       positions around the arrival of a session MPDU and holds each play to
       these bounds. In run resets-r13-01 the MPDU came first in 47 plays and
       the move in 53, both bounds were reached, and the check failed with the
       two expectations swapped and on an RTL copy whose move came 60 cycles
       late. Open: the review's case of an MPDU held at the parser for the
       start window, and races of ``SESSION`` and ``INSTALL`` writes and of a
       hole timeout, were not played.
   * - M6.9
     - The receive stream after a core reset in the middle of a packet is
       not specified, and a false delimiter in the rest of the payload could
       open a spurious MPDU. (minor)
     - Fixed in the text (interface specification, Resets; specification,
       Scanner to parser; integration notes, Resets). The scanner takes the
       first beat after a core reset as the start of a packet and searches
       from it, so the source must restart at a packet boundary. The reset run
       now resets the core after 8 beats of a packet whose MPDU carries a
       whole subframe at byte 128 of the packet and then sends the other 56
       beats. In run resets-r13-01 the subframe came out as a good 70-byte
       MPDU, as the text states, and an expectation of no output failed. The
       RTL is unchanged, so the block relies on the source's restart. How
       often random ciphertext gives a false delimiter was not measured.
   * - M6.10
     - The frozen notch is 77.76 um high, 44.4% of the height, not the
       requirements' 45% (78.73 um), so the block covers a strip of about
       102 um2 of the MAC memories' corner. (major)
     - Stood in release 1.3, whose outline was frozen: release 1.0 snapped
       the notch's inner corner to the core's 2.16 um lattice, which made it
       77.76 um high, and release 1.3 kept release 1.2's outline and pins.
       Closed in release 2.0 (layout r20-01, recorded run signoff-13). Each
       notch edge now goes to the first lattice point that leaves the notch at
       least its share: 104.976 by 78.84 um, 40.00% by 45.06% (floorplan
       notes, Outline, with the lattices weighed). The 77 register pins on the
       edge move 1.08 um down with it and keep their x and order, so the LEF
       is new (integration notes, Changes in release 2.0). The floorplan
       check now requires at least 40% by 45% and fails on release 1.3's
       outline; ``scripts/corner_check.py`` holds the LEF's pins and
       obstructions, the GDS's shapes and the DEF's outline to the corner of
       104.98 by 78.73 um and fails on release 1.3's LEF (84 shapes in the
       corner) and outline, on an obstruction and on a GDS box planted in
       the corner, and, run by hand, on release 1.3's rebuilt GDS (89
       faults); release 2.0's views pass it.
   * - M6.11
     - Starting utilization is 64.4% against 64%, and the register counts
       and chain lengths of release 1.3 are not stated. (minor)
     - Fixed in the text (floorplan notes, Release 1.3). The floorplan's own
       report gave 64.4% on the L (run r13-02) and 64.6% with the 64-word
       start window (run r13-05), within the check's one point around 64%. The outline is frozen, so the utilization follows the
       cells. Release 1.3 has 13,885 registers, 249 more than release 1.0:
       243 of the MLD addresses, release 1.1's five early-check registers and
       the early start's registered room check. The chains stay 16 of 867
       or 868 flops, and the scan-shift check shifts through all of them on
       the final netlist.
   * - M6.12
     - The plan's figures are the flow's own timing, without hold at SS, the
       Vt mix or a check of the PN SRAM's output registers' hold after its
       earlier clock. (minor)
     - Fixed. Sign-off's timing of the second layout (run so-r13-02, with
       its own extraction, 5% OCV and both modes) gave setup +33.6 ps at SS,
       hold +7.7 ps at FF and +21.5 ps at SS, every endpoint included, so
       the registers behind the PN SRAM meet hold at both corners. Port
       registers were within 16.0 ps of the mean arrival and the clock pins'
       slew at most 46.0 ps at TT. The Vt mix needs no recovery step:
       synthesis maps RVT first and repair takes LVT only where a path needs
       it, with no SLVT (70.5% RVT and 29.5% LVT in the flow's count). The
       recorded run's figures are in the floorplan notes and the README.
   * - M6.13
     - A fresh layout may change the LEF's antenna figures or supply pins,
       so integration could not keep its LEF. (minor)
     - Already so. The project's LEF has no antenna figures, and its supply
       pins are the M8 and M9 straps of the grid script, unchanged. The LEF
       that ``make handoff`` wrote for the second layout is byte for byte
       release 1.2's, and sign-off's kept-views check holds the committed
       LEF to the build in every run and in CI.
   * - M6.14
     - Static IR drop should be judged with release 1.3's activity, in which
       both lanes are busy most of the time with long MPDUs. (minor)
     - Fixed. Sign-off's power and static drop take the activity of the
       ``workload`` run, which streams 1,500-byte CCMP-128 MPDUs at full
       rate, so both lanes stay busy until the input ends (verification,
       Throughput). With it the first sign-off of the new layout failed at
       3.52% of drop on VSS (run signoff-10), not for more power (98.0 mW
       against 97.6 in release 1.2) but because the clock tree put eight
       leaf buffers into one short row piece under lane 1's full guide. With
       every guide removed before the tree the drop read 1.89% (run r13-07).
