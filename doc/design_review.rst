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
       moves the window and drops good frames behind it.
     - moderate
     - None yet. This follows the standard's receive rule; a PN check before
       a window move would close it. Open.
     - not covered
