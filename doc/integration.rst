Integration notes
=================

Hinnoya-RXSEC is delivered as one flat hard macro, ``rxsec``, for the Wi-Fi 7
client chipset's receive path. These notes are for the engineers who place it
at chip level. The ports and registers are in the interface specification.

Changes in release 2.2
----------------------

Release 2.2 mends the session membership of unprotected frames across a context's
first key install (README, Release 2.2) and is laid out again from synthesis on
release 2.1's outline and pins. For chip integration:

* Function: an unprotected frame's key state is the one in its allocation cycle,
  which is its place among the requests, so a frame allocated before a keyless
  context's first ``INSTALL`` belongs to the session however late it leaves (interface
  specification, Details). Ports, registers, fields and reset values do not change.
* LEF: release 2.1's, byte for byte.
* The layout is new: cells, clock tree and wires. The ``clk`` tree is longer, so the
  chip's tree must follow the new arrivals (Timing at the boundary below): ``clk``
  314.6 ps at SS (release 2.1: 252.4), ``reg_clk`` 140.6 ps (141.2).
* The timing models are made from the new layout, so every arc changes. The largest
  change of each group, taken at the new tables' points (``scripts/liberty_compare.py``
  against release 2.1's models), is:

  =================================  =======  =======  =======
  Arcs                               SS (ps)  TT (ps)  FF (ps)
  =================================  =======  =======  =======
  ``rx_*``                           197.5    132.9    98.6
  ``pt_*``                           173.1    110.7    90.5
  ``desc_*``                         148.0    113.0    126.2
  ``reg_*``, ``reg_clk`` included    168.5    109.6    93.5
  ``scan_in``, ``scan_out``          414.2    231.1    186.0
  ``clk``, ``rst_n``, others         57.0     41.3     37.3
  =================================  =======  =======  =======

  The largest changes are output transitions at the tables' largest loads
  (``scan_out``, ``rx_tready``, ``pt_tdata``, ``desc_data``), the setup constraint of
  ``reg_rst_n`` and the clock's insertion in the ``clk`` group. The ``reg_clk``
  minimum period at SS is 749.6 ps (712.5 ps). The ``clk`` minimum period at SS
  reads 740.697 ps, the period itself, for the reason given under release 2.1, and
  sign-off reads +33.4 ps of setup at 740.7 ps (run signoff-16).

Changes in release 2.1
----------------------

Release 2.1 mends eight faults of the reorder stage, the parser and the scanner
(README, Release 2.1), covers the block's M8 supply metal in the LEF, and is laid out
again from synthesis on release 2.0's outline and pins. For chip integration:

* Function: one session's ``BAR``, ``SESSION`` and ``INSTALL`` requests act in the
  order they were made, and up to eight requests can wait behind an MPDU on a held
  output. A ninth such write waits for its ``reg_ack`` until one has run (interface
  specification, Access protocol). The other mends change what a frame's descriptor
  says, not when it leaves. Ports, registers, fields and reset values do not change.
* LEF: the outline, pins and the M1 to M7 obstructions are release 2.0's. The M8 via
  pads of the mesh are new obstructions, one a pad (Power below).
* The layout is new: cells, clock tree and wires. The clock tree is shorter, so the
  chip's tree must follow the new arrivals (Timing at the boundary below): ``clk``
  252.4 ps at SS (308.4), ``reg_clk`` 141.2 ps (130.2).
* The timing models are made from the new layout, so every arc changes. The largest
  change of each group, taken at the new tables' points (``scripts/liberty_compare.py``
  against release 2.0's models), is:

  =================================  =======  =======  =======
  Arcs                               SS (ps)  TT (ps)  FF (ps)
  =================================  =======  =======  =======
  ``rx_*``                           194.8    129.9    95.3
  ``pt_*``                           175.0    204.2    217.2
  ``desc_*``                         180.0    142.9    185.9
  ``reg_*``, ``reg_clk`` included    88.4     98.3     109.6
  ``scan_in``, ``scan_out``          329.3    196.8    127.7
  ``clk``, ``rst_n``, others         57.2     42.0     34.0
  =================================  =======  =======  =======

  The largest changes are output transitions at the tables' largest loads
  (``scan_out``, ``pt_tuser[7]``, ``desc_data``, ``rx_tready``) and the clock's
  insertion in the ``clk`` group. The ``reg_clk`` minimum period at SS is 712.5 ps
  (765.3 ps). The ``clk`` minimum period at SS reads 740.697 ps, the period itself:
  the model writer's search for it does not settle below the period where paths pass
  the scan lockup latches, and a model of the same layout written for an 800 ps period
  gives 766.3 ps. The block's own least period at SS is 698.5 ps (the same session's
  report), and sign-off reads +48.6 ps of setup at 740.7 ps (run signoff-15).

Changes in release 2.0
----------------------

Release 2.0 is release 1.3's RTL laid out again on the specification's outline. Up to
release 1.3 the notch was 77.76 um high, 44.4% of the block's height, so the block took
a strip of 0.97 by 104.98 um from the corner of 104.98 by 78.73 um that the
requirements give the MAC controller's memories (design review, M6.10). The LEF
changes, so this is a new major release for chip integration:

* Outline: the same 262.44 by 174.96 um rectangle (45,916.5 um2) less a notch of
  104.976 by 78.84 um at the top right, from (157.464, 96.12) um: 40.00% of the width by
  45.06% of the height. Release 1.3's notch started at (157.464, 97.2). No shape of the
  block lies in the corner: ``scripts/corner_check.py`` holds the LEF's pins and
  obstructions, the GDS's shapes on every layer and the DEF's die outline to it, and
  fails on release 1.3's LEF and outline (and, run by hand, on its rebuilt GDS).
* Pins: the 77 register-port pins on the notch's horizontal edge (``reg_req``,
  ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``) move 1.08 um down
  with the edge, from y 96.96 to 97.2 um to y 95.88 to 96.12 um. Each keeps its x, its
  layer (M5) and its size, so their order along the edge is release 1.3's. Every other
  signal pin keeps its shape (``scripts/lef_pins.py`` compares the two LEFs pin by pin;
  the table below is its output). ``reg_clk`` and ``reg_rst_n`` stay on the left edge.
* LEF: besides the outline comment and those 77 pins, the obstructions on M1 to M7
  follow the new L (their upper edge over the right arm is 96.12 um), and the ten M9
  straps of ``VDD`` and ``VSS`` under the notch end at 95.12 um instead of 96.2 um. The
  cell area in the Liberty models is that of the new L, 37,640.2 um2 (37,753.6).
* Ports, registers, fields, reset values and function do not change: the RTL and the
  synthesized netlist are release 1.3's.
* The layout is new: cells, clock tree and wires. The port budgets now count, in the
  flow as in sign-off, from the register nearest the clock's mean arrival with the
  wires' delays in, so the receive data carry fewer hold buffers (72 on the 80 stream
  input trunks, against 280) and setup at SS is +38.8 ps (release 1.3: +22.8 ps).
* The clock's mean arrival moves a few ps (Timing at the boundary below): ``clk``
  308.4 ps at SS (314.0), ``reg_clk`` 130.2 ps (138.9).
* The timing models are made from the new layout, so every arc changes. The largest
  change of each group, taken at the new tables' points (``scripts/liberty_compare.py``
  against release 1.3's models), is:

  =================================  =======  =======  =======
  Arcs                               SS (ps)  TT (ps)  FF (ps)
  =================================  =======  =======  =======
  ``rx_*``                           205.4    142.0    108.5
  ``pt_*``                           48.7     54.7     62.3
  ``desc_*``                         230.9    177.0    167.1
  ``reg_*``, ``reg_clk`` included    131.0    91.2     68.4
  ``scan_in``, ``scan_out``          407.5    223.3    205.7
  ``clk``, ``rst_n``, others         14.2     12.9     12.3
  =================================  =======  =======  =======

  The largest changes are output transitions at the tables' largest loads
  (``rx_tready``, ``desc_data``, ``scan_out``), where the output drivers differ from
  release 1.3's. The ``clk`` minimum period at SS is 704.9 ps (704.8 ps in release
  1.3) and the ``reg_clk`` one 765.3 ps (779.6 ps).

The pins that moved (written by ``python3 scripts/lef_pins.py release/1.3/rxsec.lef
views/rxsec.lef --rst doc/lef_pins_2.0.rst``; ``make handoff`` runs the same comparison
on every build):

.. include:: lef_pins_2.0.rst

Changes in release 1.3
----------------------

Release 1.3 starts an MPDU in staging before all of it fits (specification,
Allocation), and is laid out again from synthesis on release 1.2's outline and
pins. For chip integration:

* Pins, pin order, outline and the LEF abstract are those of release 1.2.
  ``views/rxsec.lef`` is byte for byte the same. The notch is 77.76 um high,
  44.4% of the block's height rather than 45%, as in every release, so the
  block takes a strip of 0.97 by 104.98 um from the corner of 104.98 by 78.73 um
  that the requirements give the MAC controller's memories (design review,
  M6.10).
* Ports, registers, fields and reset values do not change.
* Staging starts an MPDU once the smaller of its worst case and 64 words is
  free, and writes each later word as the drain frees room. With CCMP-128
  MPDUs of 11,454 bytes the block carries 1,387 payload bytes per 1,000
  cycles (release 1.2: 795), and 1,985 with GCMP-256 (1,136), above the three
  links' peak (runs throughput-r13-01 and throughput-r13-03). Every length up
  to 1,500 bytes runs as before.
* The receive-stall promise stays 24,000 cycles (17.8 us) with both outputs
  ready, no key install in progress and the core out of reset, so the receive
  FIFOs stay about 25.7 KB (Receive FIFOs below). It is now derived for every
  stall cause, the zero fill of a cut MPDU and the reorder stage's read-out
  included.
* Two host rules are new in the interface specification. A ``BAR``,
  ``SESSION`` or ``INSTALL`` write meets the MPDUs at their allocation in
  staging, and the interface gives the bounds at the ports within which either
  order can come (Reorder and replay, Details). After a core reset alone the
  source must restart the receive stream at a packet boundary, because the
  scanner reads the first beat after the reset as a packet's first (Resets).
* The CCMP-128 tail stays 23 cycles without contention. A key install's copy
  writes that fall in a lane's last block add a cycle each, up to 27 cycles
  with an install's four writes (interface specification, Timing).
* The 16 scan chains hold 867 or 868 flops (13,885 in all, the early start's
  room register added).
* The timing models are made from the new layout, so every arc changes. The
  largest change of each group, taken at the new tables' points
  (``scripts/liberty_compare.py``), is:

  =================================  =======  =======  =======
  Arcs                               SS (ps)  TT (ps)  FF (ps)
  =================================  =======  =======  =======
  ``rx_*``                           123.9    82.3     58.6
  ``pt_*``                           132.0    65.1     44.7
  ``desc_*``                         249.6    201.3    200.2
  ``reg_*``, ``reg_clk`` included    188.6    121.1    81.4
  ``scan_in``, ``scan_out``          398.5    255.5    294.6
  ``clk``, ``rst_n``, others         32.4     10.6     9.4
  =================================  =======  =======  =======

  The largest changes are output transitions at the tables' largest loads,
  where the output drivers differ from release 1.2's. A ``scan_out`` port is
  driven by its chain's last flop without a buffer, and at SS it now reaches
  178 ps of transition at 11.5 fF (75 ps at 11.7 fF in release 1.2), within
  the shift mode's 10 ns period. The ``clk`` minimum period at SS is 704.8 ps (737.2 ps in release 1.2) and the
  ``reg_clk`` one 779.6 ps (968.2 ps).

Changes in release 1.2
----------------------

Release 1.2 protects the individually addressed frames of an association
between MLDs with the MLD addresses (design review M4), as a functional ECO on
release 1.1's routed layout. For chip integration:

* Pins, pin order, outline and the LEF abstract are those of release 1.1 (and
  1.0). ``views/rxsec.lef`` is byte for byte the same.
* New registers, all reset to 0 by the core reset (interface specification,
  Registers): ``OWN_MLD_LO`` and ``OWN_MLD_HI`` (0x014, 0x015), ``AP_MLD_LO``
  and ``AP_MLD_HI`` (0x016, 0x017), the mark ``INSTALL[5]`` and its read-back
  ``CONTEXT[2]``. Reserved bits read 0 and must be written as 0. With every
  mark at 0 the block behaves as release 1.1 on its streams, so release 1.1's
  host software runs unchanged as long as it writes 0 into ``INSTALL[5]``
  (interface specification, Nonce and AAD, says what was run for this).
* Host steps (interface specification, Association with an AP MLD). Only the
  pairwise key of an association set up as a multi-link setup with an AP MLD
  is marked. At every such association, a reassociation or a move to another
  AP MLD included, clear the valid bit of every key map entry that names a
  marked context and wait for the writes' ``reg_ack``, write ``OWN_MLD_*``
  and ``AP_MLD_*``, install the pairwise key with ``INSTALL[5]`` = 1, and
  then write its key map entries {link, 0, key ID} for the links that were
  set up. Each link's group key takes a context of its own, installed with
  ``INSTALL[5]`` = 0 and mapped on that link's group entries only. Every key
  of a legacy AP, or of an AP of an AP MLD joined without a multi-link setup,
  is installed with ``INSTALL[5]`` = 0. MLD addresses written while a key map
  entry names a marked context can give ``mic_error`` to the MPDUs of marked
  contexts that are allocated during the writes, and to no others.
* The delivered MAC header keeps the link addresses, which the MIC of a
  marked frame does not cover. The host takes the peer from the key context,
  translates the link addresses before it uses them, and keys duplicate
  detection and reassembly on the context, TID and sequence number, because
  copies and fragments can arrive on different links. Outside a session a
  copy sent again on another link counts in ``CNT_REPLAY``. TDLS frames
  cannot be decrypted, and only one multi-link association at a time can use
  the MLD addresses.
* Every register of the block is on the scan chains: release 1.1's five
  registers of the early replay check and the 243 registers of release 1.2
  are scan flops. The 16 chains now hold 867 or 868 flops (13,884 in all);
  the Scan section below has the figures.
* The timing models are built again. Against release 1.1's, the largest
  change of any port arc, taken at the new tables' points
  (``scripts/liberty_compare.py``), is:

  ==============================  =======  =======  =======
  Arcs                            SS (ps)  TT (ps)  FF (ps)
  ==============================  =======  =======  =======
  ``rx_*``                        0.6      0.4      0.3
  ``pt_*``                        3.7      1.5      1.2
  ``desc_*``                      2.5      1.9      1.6
  ``reg_*`` but the clock         9.0      5.8      4.2
  ``scan_in``, ``scan_out``       16.4     10.7     8.1
  ``clk`` minimum period          12.5     2.4      3.3
  ``reg_clk`` minimum period      104.1    68.7     47.0
  ==============================  =======  =======  =======

  The ``clk`` minimum period at SS is now 737.2 ps (724.7 in release 1.1),
  within the 740.7 ps clock: the block's worst paths now end at the lane
  job's nonce bytes, behind the patch's select. The ``reg_clk`` minimum
  period (968.2 ps at SS, against a 5 ns clock) and the largest ``reg_rdata``
  change come from the gate that ORs the new registers' read data into the
  port's read data register. The ``scan_*`` changes follow the chains' new
  members.

Changes in release 1.1
----------------------

Release 1.1 adds the early replay check of the reorder stage (design review
M3) as a functional ECO on release 1.0's routed layout. For chip integration:

* Pins, pin order, outline and the LEF abstract are those of release 1.0.
  ``views/rxsec.lef`` is byte for byte the same.
* The timing models are built again. Against release 1.0's, the largest
  change of any port arc, taken at the new tables' points
  (``scripts/liberty_compare.py``), is:

  ==========================  =======  =======  =======
  Arcs                        SS (ps)  TT (ps)  FF (ps)
  ==========================  =======  =======  =======
  ``rx_*``                    0.1      0.1      0.0
  ``pt_*``                    1.7      1.1      0.8
  ``desc_*``                  4.0      2.6      1.6
  ``reg_*``                   0.0      0.0      0.0
  ``scan_out``                9.5      5.7      3.9
  ``clk`` minimum period      14.0     23.3     10.8
  ==========================  =======  =======  =======

  The ``desc_*`` and ``pt_*`` changes come from coupling to the few wires that
  the router moved beside them. The minimum period follows the block's own
  worst path, now the early check's join at the reorder engine's state.
* The descriptor stream has a new case: a good session MPDU whose PN is not
  above its replay counter leaves at once with ``replay``, ahead of held MPDUs
  of its session (interface specification, Reorder and replay). The rules for
  the host are in Block-ack sessions below.
* The five new registers are plain flops and are not on the scan chains
  (release 1.2 puts them on the chains).

Connections
-----------

=====================  ==========================================================
Neighbour              Connection
=====================  ==========================================================
Receive FIFOs          ``rx_*`` on the left edge, one 64-bit AXI4-Stream that
                       carries the three links' A-MPDUs in packets of whole
                       subframes, link number in ``rx_tuser[1:0]``
RX DMA                 ``pt_*`` and ``desc_*`` on the bottom edge
Host register bus      ``reg_*`` on the notch edge, on its own 200 MHz clock
MAC controller         owns the notch (the top-right corner of the rectangle)
                       for its local memories
Clock and reset unit   ``clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n`` on the left
                       edge
DFT controller         ``scan_en``, ``scan_in``, ``scan_out`` on the left and
                       bottom edges
=====================  ==========================================================

Receive stream
--------------

Each link's receive logic parses the A-MPDU delimiters for its block-ack
scoreboard, and it must also cut its A-MPDU into packets. A packet holds one
or more whole subframes (delimiter, MPDU and padding) of one link and ends
with ``rx_tlast``. The stream can change link between any two packets, so an
arbiter can interleave the three links' PPDUs subframe by subframe, and each
receive FIFO needs to hold only a few subframes, never a whole PPDU.

The link's logic must walk the delimiters exactly as the block's scanner does
(interface specification, A-MPDU delimiters), and may cut wherever that walk
has no MPDU open, or at the end of the PSDU. After a delimiter with a bad CRC
every 4-byte offset is such a place, so the link need not wait for the next
valid delimiter. A packet that ends inside an MPDU, because the PPDU ended
early or the FIFO overflowed, gives that MPDU as cut (``aborted``), and the
link's next packet starts at a later legal cut.

Receive FIFOs
~~~~~~~~~~~~~

The block holds the stream off (``rx_tready`` low) while staging has no room
for the next MPDU's start window or for the next word of the MPDU being
written. The interface specification (Timing) promises that a stall with both
output streams ready and no install waiting ends within 24,000 cycles
(17.8 us), in ``rxsec`` and in ``rxsec_s32`` alike. The bound is derived, not
measured, and its worst case is the zero fill of an MPDU cut short behind the
longest MPDU while that one waits for a lane. At the links' peak of 1.07
bytes a cycle the three receive FIFOs fill by about 25.7 KB together over the
promised bound, so they must hold about 25.7 KB between them to cover every
stall that the block promises, or the links must drop. The longest stall
measured was 15,904 cycles (11.8 us, about 17.0 KB), in a case built for that
worst case. With the stream offering a beat in every cycle, 11,454-byte
CCMP-128 MPDUs stalled it for up to 12,293 cycles and 1,500-byte ones for up
to 1,509 (run throughput-r13-03). A key install also holds the stream until
every MPDU of its context has left, and that stall depends on the output
streams' back-pressure. It was not measured.

Release 1.3 first promised 20,000 cycles (about 21.4 KB of FIFO), a figure
derived from the wait for room alone. Release 1.2 of ``rxsec`` started an
MPDU only with its whole worst case free and promised 24,000 cycles, for which
the FIFOs needed about 25.7 KB (longest measured stall 12,907 cycles, run
throughput-02).

Throughput
~~~~~~~~~~

Both lanes of ``rxsec`` 1.3 together, with MPDUs back to back on three links
and no back-pressure (run throughput-r13-03). The length is the delimiter's,
from the MAC header to the FCS. Rates are bytes per 1,000 cycles of the
740.7 ps clock.

========  ==================  ==============  ===========  ===========================
Cipher    MPDU bytes          Payload rate    MPDU rate    Against the peak of 1,067
========  ==================  ==============  ===========  ===========================
CCMP-128  64                  336             1,196        above
CCMP-128  256                 1,210           1,475        above
CCMP-128  1,500               1,536           1,585        above
CCMP-128  11,454              1,387           1,393        above
CCMP-128  11,454 and 2,862    1,202           1,210        above
          in turn
GCMP-256  64                  400             2,560        above
GCMP-256  256                 1,828           2,316        above
GCMP-256  1,500               2,202           2,284        above
GCMP-256  11,454              1,985           1,994        above
========  ==================  ==============  ===========  ===========================

Counted in MPDU bytes every case is above the three links' peak. Counted in
payload bytes the 64-byte MPDUs are below it, because most of their cycles go
to the nonce, AAD and MIC blocks. Release 1.2 fell below the peak with
11,454-byte CCMP-128 MPDUs (798 MPDU bytes, run throughput-01), because it
started an MPDU only once its whole worst case was free. A long MPDU followed
by a medium one is the case that the start window decides (specification,
Throughput).

Block-ack sessions
------------------

The host sets up a session in the block for each block ack agreement whose
MPDUs should be reordered. The following rules keep the windows moving.

* Write ``SESSION`` with WinStart at the agreement's starting sequence
  number, and wait for its ``reg_ack`` before the ADDBA Response is sent, so
  that no MPDU of the agreement arrives before the session exists (interface
  specification, Details). An MPDU that arrives earlier is released
  outside the session, and its sequence number stays a hole in the window. It
  also raises the replay counter, so that a later MPDU of the session can fail
  the early replay check.
* Grant a buffer size of at most 128 in the ADDBA Response, the size of the
  block's window.
* Do not accept HE dynamic fragmentation under an agreement. A non-AP STA
  refuses it by advertising Dynamic Fragmentation Support as 0 in its HE
  Capabilities element, and by answering an ADDBA Request with the HE
  Fragmentation Operation subfield at 0 (IEEE Std 802.11ax-2021). Apart from
  that, an MSDU sent under an HT-immediate agreement is not fragmented (IEEE
  Std 802.11-2020, 10.2.6). Fragments are not session MPDUs, so they leave in
  arrival order, leave holes in the window and raise the counter of their
  TID.
* Set ``HOLE_TIMEOUT`` to a value other than 0. It is given in units of
  1,024 core cycles (758.5 ns), so its 16 bits reach 65,535 units, that is
  67,107,840 cycles or 49.71 ms. With the reset value of 0 a hole left by a
  lost MPDU, or by a genuine MPDU that failed the early replay check, is
  cleared only by a ``BAR`` write or a later MPDU beyond the window.
* When the host knows that sequence number SN cannot be filled, a ``BAR``
  write of SN + 1 (modulo 4,096) clears the hole.
* Avoid a session on TID 15. Its replay class is shared with the context's
  non-QoS data frames, whose releases can make the session's MPDUs fail the
  early replay check.

Descriptor back-pressure stops every session. Each decrypted session
completion waits for its early replay check until the descriptors released
before it have passed the replay check, and the replay check keeps at most
one that the descriptor stream has not accepted. While ``desc_ready`` is low,
the completions of every session therefore stop once about two descriptors
wait, and the completions behind them wait as well. The hole timers keep
counting meanwhile, so a stall longer than ``HOLE_TIMEOUT`` can time out a
hole whose MPDU is still in the receive FIFOs.

Timing at the boundary
----------------------

The port budgets are those of the specification's limits. The receive stream
and the two ready inputs arrive 330 ps after the clock, the output streams and
``rx_tready`` must be captured 370 ps before the next edge outside, and the
register port has 2.0 ns on each side of ``reg_clk``. Every input expects a
driver no weaker than ``BUFx4_ASAP7_75t_R``, and every output is timed into
10 fF. In scan shift every port has 30% of the 10 ns period on each side.

Budgets count from the mean arrival of the clock at the block's registers, so
the chip-level tree should balance ``clk`` and ``reg_clk`` to these arrivals
(the block's clock insertion delay, release 2.2, run signoff-16):

===========  =========  =========  =========
Clock        SS (ps)    TT (ps)    FF (ps)
===========  =========  =========  =========
``clk``      314.6      236.7      193.1
``reg_clk``  140.6      103.4      83.3
===========  =========  =========  =========

Release 2.1's were 252.4, 191.6 and 157.7 ps for ``clk`` and 141.2, 106.5 and
87.2 ps for ``reg_clk`` (run signoff-15), so the chip's tree must follow the new
arrivals, 62.2 ps later for ``clk`` and 0.6 ps earlier for ``reg_clk`` at SS.
Release 2.0's were 308.4, 231.4 and 188.4 ps for ``clk`` and 130.2, 101.9 and
86.8 ps for ``reg_clk`` (run signoff-13). The registers on port paths lie within
21.8 ps of the mean. The block met every budget, with +33.4 ps of setup at SS and
+9.1 ps of hold at FF over the whole block (signoff-16). The port slack at each corner is in the
wrapper check's table below.

``clk`` and ``reg_clk`` are asynchronous in functional mode, and the
``reg_clk`` period must be more than four ``clk`` periods (interface
specification, Resets). Only the register handshake and the two resets cross
between them, through the block's own synchronizers. In scan shift both
clocks run in phase at 100 MHz.

Resets
------

Both resets are asynchronous at the port and active low. Assert both at power
up and hold each low for at least 20 ns (four ``reg_clk`` cycles) with both
clocks running. They can be released in either order: a register request that
arrives while the core is in reset waits until the core reset ends. After a
core reset the key contexts must be installed again, because the SRAM contents
are not cleared but the installed flags are. The receive stream must also
restart at a packet boundary, because the block takes the first beat after a
core reset as the start of a packet (interface specification, Resets).

Scan
----

The block has 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``, of 867 or
868 flops (13,884 in all; release 1.0 and 1.1 had 852 or 853, and release 1.1's
five ECO registers were off the chains). Release 1.2's ECO put its 243 new
registers and release 1.1's five into the chains in groups of 15 or 16 flops,
each group at the place in its chain that lengthens the chain's wire least. Each chain changes clock domain at most twice, and
each change passes a ``DLLx1`` lockup latch clocked by the launching flop's
clock (two in the block). In shift mode both clocks run in phase at 100 MHz.
``scan_en`` is held constant by case analysis in each mode (1 in shift, 0 in
functional mode), so it is not timed as data. The DFT controller must switch
it with both clocks stopped, or at least one shift period before the next
edge. It drives every scan flop's SE and every clock gate's test enable
through its own buffer tree inside the block. Chains were shifted through in
simulation of the final netlist (``tools/scan_shift.sh``), but no ATPG pattern
was generated.

Power
-----

The block's supply pins are the straps of its top mesh on M8 and M9 (``VDD``
and ``VSS``, 1.6 um wide, a strap of each net every 21.6 um). The M8 straps run
along x and the M9 straps along y. The via stacks from the M6 straps land on
M8 pads of 0.394 by 0.272 um under every M9 strap, one every 10.8 um along it,
and the pads of all straps line up in bands 0.66 um high that repeat every
10.8 um in y (the lowest from y = 2.537 to 3.193 um in both designs). The pads are
not part of the pins, so the LEF gives each of them as an M8 obstruction of its
own, and a chip router must keep its wires off them as off any other metal.

Signals in the block use M1 to M7 only, and the LEF blocks those layers over the
whole L. Above the L the chip may route on M9 in the 9.2 um between neighbouring
straps, and on M8 between the straps and off the pad bands, which leaves about
85% of the L's area open on each of the two layers. Every layer is free over
the notch.

The static IR drop limit of 3% is the block's share. It was judged with a
source at every M9 strap, because no bump map was given, and read 1.81% in
release 2.2 (run signoff-16; 1.75% in release 2.1, 1.81% in release 2.0). The
chip grid's own drop to those straps adds to that figure, so the chip must keep
its share within the rest of the supply budget. Power in the
workload was 97.1 mW at TT (96.9 mW in release 2.1, 97.5 mW in release 2.0).

Hand-off views
--------------

``make handoff`` builds every view from the final layout into
``build/flow/handoff/``, and rebuilds only what is older than the layout or its
scripts (``flow/handoff.mk``). ``make handoff-views`` copies the LEF and the
three Liberty files into ``views/``, where the repository keeps them, and
sign-off holds the kept files equal to a fresh build. ``make signoff`` builds
the views first and runs the wrapper check after sign-off.

=============  ==========================================  ============================
View           Files                                       Made by
=============  ==========================================  ============================
Stream         ``rxsec.gds``                               copy of the flow's merged GDS
Abstract       ``rxsec.lef``                               ``flow/handoff/lef.tcl``
Timing models  ``rxsec_SS.lib``, ``_TT.lib``, ``_FF.lib``  ``flow/handoff/liberty.tcl``
Netlists       ``rxsec.v``, ``rxsec_physical.v``           flow's final netlist;
                                                           ``flow/handoff/netlist.tcl``
Parasitics     ``rxsec_SS.spef``, ``_TT``, ``_FF``          the flow's extraction
Constraints    ``rxsec_func.sdc``, ``rxsec_shift.sdc``     ``flow/handoff/sdc.tcl``
Vt mix         ``vt_mix.rpt``                              ``scripts/handoff_vt_mix.py``
=============  ==========================================  ============================

The stream is the flow's merged GDS with the standard cells' layouts in it.
The SRAMs stay empty cells, because the kit has no layout for them.

The abstract holds the pins as drawn (M4 on the left edge, M5 on the bottom
edge and on the notch's horizontal edge), ``VDD`` and ``VSS`` as the straps of
the M8 and M9 mesh, obstructions on M1 to M7 over the L only, and one M8
obstruction over each via pad of the mesh (Power above). Nothing is drawn over
the notch on any layer. LEF cannot give a macro an L-shaped size
without an overlap layer, which the kit's technology LEF does not have, so
``SIZE`` is the bounding rectangle and a chip-level placer treats the whole
rectangle as taken. The MAC controller's memories in the notch must be placed
and fixed by hand. ``scripts/lef_check.py`` compares the LEF with the layout
(size, the obstructions against the die's polygon, every pin's layer and
shape). On M8 and M9 it takes every shape of the DEF's special nets, wires and
vias alike, and fails when one is neither under a pin nor under an obstruction,
or when an obstruction there covers area that has no metal. It fails on the
bad abstracts in ``tests/cases/handoff/`` and on the layout's own LEF with
every M8 cover dropped (as the abstracts up to release 2.0 were written), with
one pad's cover removed and with one stretched.
``scripts/corner_check.py`` holds the LEF, the GDS and the DEF's outline to the
corner of 40% of the width by 45% of the height, and ``scripts/lef_pins.py``
holds every signal pin to release 1.3's LEF but the notch-edge pins, which may
move only together and only in y; both run in ``make handoff`` and fail on
their bad inputs.

Each timing model is written in a session that holds one corner alone, because
with several corners loaded the fast model took the slow corner's
clock-to-output delay. The clock-to-output delay of ``pt_tvalid`` at the
tables' first point shows the spread that the three files keep: 430.6 ps at
SS, 316.0 at TT and 251.3 at FF.
The models are written from the functional SDC without its
``set_driving_cell`` line, since the model writer would otherwise count the
clock port's driver into every arc. They cover the functional mode only, so
``scan_en`` has no arcs. The block's 5% derates, and 10% on the SRAMs, are
already in the arcs, so the chip should set no derate on the ``rxsec``
instance. The SRAM delays rest on a typical-only SRAM model, so every figure
through an SRAM is an estimate, and each file says so. The cell area is that
of the L, 37,640.2 um2 (37,753.6 um2 up to release 1.3).

``rxsec.v`` is the final netlist without fill and tap cells, and
``rxsec_physical.v`` has the 373,591 fill and tap cells as well. The SPEF
files are the flow's extraction of the final layout, one per corner. The kit
has one set of extraction rules, so the three are the same. Each mode's SDC is
read on the routed block with all three corners loaded and written out again,
so that it stands alone. Its port budgets count from one named register per
clock, the one nearest the clock's mean arrival.

Vt mix
~~~~~~

From ``build/flow/handoff/vt_mix.rpt`` of release 2.2's final layout (run r22-01,
rebuilt in signoff-16; logic cells only; leakage from the power analysis at each
corner with the block's parasitics):

======  ======  ======  =========  ==============  ==============  ==============
Vt      Cells   Share   Area, um2  Leakage SS, uW  Leakage TT, uW  Leakage FF, uW
======  ======  ======  =========  ==============  ==============  ==============
RVT     58,298  71.6%   9,311.4    97.31           7.13            5.29
LVT     23,077  28.4%   2,807.0    238.91          24.47           13.25
SLVT    0       0.0%    0.0        0.00            0.00            0.00
SRAMs                              1,675.70        1,675.70        1,675.70
======  ======  ======  =========  ==============  ==============  ==============

The limits are met: SLVT at most 35% of cells, RVT at least 35%, and at most
160,000 cells. No limit bounds leakage or LVT. The SRAMs' leakage is the same
at every corner because they have a typical view only. As an opportunity, not
taken, 17,330 LVT cells have at least 74.1 ps of setup slack at SS (10% of the
period). Put back to RVT they would save about 15.6 uW at TT, against the block's
97 mW in the workload, but cells on one path share their slack, so each swap
must be timed again. The 920 LVT cells of the clock trees are left out.
Release 2.1 had 20,954 LVT cells (26.1%), release 2.0 21,880 (27.2%).

Wrapper check
~~~~~~~~~~~~~

``make handoff-check`` loads each model into the timer with a wrapper that
only instantiates ``rxsec``, gives the wrapper's ports the block's budgets at
that corner (moved by the clock's arrival at sign-off's reference register),
and compares the result with sign-off's port slack. It fails where a model is
more than 5 ps optimistic against sign-off, and it fails as it should with the SS
model in place of the FF one. Slack in ps, worst over the data ports, from the
views of release 2.2's final layout against the sign-off of the same layout (run
signoff-16):

======  ============  ========  ==========  =======  ==========
Corner  Check         Sign-off  Flat, own   Model    Model less
                                reading              sign-off
======  ============  ========  ==========  =======  ==========
SS      input setup   52.1      39.9        40.3     -11.8
SS      input hold    39.8      39.8        37.4     -2.4
SS      output setup  125.1     91.3        100.7    -24.4
SS      output hold   112.0     79.4        84.6     -27.4
TT      input setup   155.0     153.4       153.8    -1.2
TT      input hold    22.2      22.1        19.2     -3.1
TT      output setup  190.3     170.1       170.9    -19.4
TT      output hold   75.1      55.6        58.2     -16.9
FF      input setup   206.6     204.8       205.2    -1.4
FF      input hold    13.3      14.1        11.3     -2.0
FF      output setup  226.0     208.6       213.4    -12.6
FF      output hold   51.6      37.9        39.7     -11.9
======  ============  ========  ==========  =======  ==========

Every model is pessimistic against sign-off. The inputs agree within 3.1 ps but for
the worst input setup at SS, which the model reads 11.8 ps below sign-off (the flat
block read on the pessimistic side gives the same), because a numeric budget gets
none of the common-path credit between the reference register and the capturing one.
At the outputs the models read 12 to 27 ps less than sign-off. Most of that is how
sign-off reads an output budget: it takes the reference register's late arrival for
setup and its early one for hold, which is the optimistic side for a register
outside. Against the flat block read on the pessimistic side ("Flat, own reading")
the models are at most 9.4 ps optimistic at the outputs (SS output setup); that
remainder was not traced. Every figure keeps at least 11 ps of margin. Release
2.1's models were within 3.4 ps at the inputs and up to 1.7 ps optimistic in input
hold (run signoff-15).

Derivative rxsec_s32
--------------------

``rxsec_s32`` is ``rxsec`` with 32 KB of staging in sixteen banks, for a receive
path that must carry the three links' peak with CCMP-128 MPDUs of 11,454
bytes. Its ports, pin names, clocks, modes, constraints, registers, descriptor
and plaintext stream are those of ``rxsec``, and so is everything these notes
say about sessions, resets, scan and the host's rules. It is a separate macro,
laid out from synthesis (``make ... VARIANT=s32``), with its own views in
``views/rxsec_s32/`` and ``build/s32/handoff/``. Its release 1.1 takes the RTL
mends and the LEF obstructions of ``rxsec``'s release 2.1 on release 1.0's outline,
with every signal pin of release 1.0's LEF unchanged, and its release 1.2 the mend of
``rxsec``'s release 2.2 with release 1.1's LEF, each with a new layout whose timing
models change as ``rxsec``'s do; ``rxsec``'s start window of 64 words (release 1.3) is set in ``rxsec``'s
configuration package alone. What differs for chip integration (release 2.2 and
release 1.2):

==============================  ================================  ================================
Item                            ``rxsec``                         ``rxsec_s32``
==============================  ================================  ================================
Outline (bounding rectangle)    262.44 x 174.96 um                294.84 x 196.56 um
Notch (top right)               104.98 x 78.84 um from            117.94 x 88.56 um from
                                (157.46, 96.12)                   (176.90, 108.00)
Area of the L                   37,640.2 um2                      47,509.3 um2
SRAMs                           13 (9 of 256x64, 4 of 256x128)    21 (17 of 256x64, 4 of 256x128)
Register port pins              notch's horizontal edge, M5       notch's vertical edge, M4,
                                                                  y = 134.0 to 170.5 um
Other pins                      left and bottom edges             the same edges and order
Scan chains                     16 of 871 or 872 flops            16 of 909 or 910 flops
``clk`` minimum period in the   740.7 (see Changes in release     723.9 / 583.1 / 512.0 ps
models, SS / TT / FF            2.1) / 577.2 / 506.6 ps
``reg_clk`` minimum period,     749.6 / 551.2 / 440.6 ps          780.3 / 563.8 / 443.3 ps
SS / TT / FF
Receive stall bound (promise)   24,000 cycles (17.8 us)           24,000 cycles (17.8 us)
Receive FIFOs for the bound     about 25.7 KB                     about 25.7 KB
Longest stall measured          15,904 cycles (17.0 KB)           11,459 cycles (12.3 KB)
CCMP-128, 11,454-byte MPDUs     1,387 payload bytes per 1,000     1,591
                                cycles (release 1.2: 795)
==============================  ================================  ================================

The notch keeps the L's proportions, so it is 13 um wider and 11 um taller
than ``rxsec``'s, and the MAC controller's memories placed there have that
much more room. The register port's pins stand on the notch's vertical edge
because lane 1's key SRAM no longer covers it, so the register bus arrives
from the notch side rather than from above. Both designs have the same
receive stall bound, because in both the writer waits for room word by word
and a stall ends once the oldest MPDUs have left (interface specification,
Timing). In the recorded run signoff-s32-06 of release 1.2 the derivative
drew 121.2 mW in the workload at TT, and its static IR drop read 1.74% with a
source at every M9 strap, against 97.1 mW and 1.81% for ``rxsec`` 2.2
(signoff-16). Its clock's mean arrival at SS is 358.9 ps for ``clk`` and
153.6 ps for ``reg_clk`` (release 1.1: 334.7 and 163.2 ps), and its port
registers lie 29.2 ps from the mean. Its timing models carry no derate to be added at the chip,
as ``rxsec``'s, and the wrapper check found none more than 5 ps optimistic
against sign-off.

Open and weak points
--------------------

* The early replay check stops a replayed frame whose PN is not above the
  replay counter, which covers every captured frame already delivered
  (design review, M3). The AAD masks the sequence number, so a captured frame
  that has not been released yet can still be resent with another sequence
  number. It then acts on the session's window, as at the standard's
  receiver.
* A genuine MPDU fails the early replay check when a frame of its context
  and class with a PN at or above its own was released outside its session
  first (see Block-ack sessions). At WinStart or in a free slot it then
  leaves a hole that only a hole timeout, a ``BAR`` write or a later MPDU
  beyond the window clears.
* The router marks each register pin on the notch edge, because it checks
  the pins against obstructions that its database lays over the notch.
  Sign-off's routing and DRC checks find nothing there (runs notch-01 and
  notch-02, r20-01 on release 2.0's lowered edge, and r21-01 and s32-08).
* The SRAM views are typical-only, derated by 10%, so every path through an
  SRAM, in the block and in the models, is an estimate.
* With CCMP-128 MPDUs of 11,454 bytes one lane of ``rxsec`` waits for words
  part of the time (1,387 payload bytes per 1,000 cycles, run
  throughput-r13-03), and the receive FIFOs must cover stalls of up to
  17.8 us (the promised bound; 11.8 us was the longest measured).
* The LEF's ``SIZE`` is the bounding rectangle (see above).
* IR drop was judged with a source at every M9 strap.
