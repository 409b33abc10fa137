Integration notes
=================

Hinnoya-RXSEC is delivered as one flat hard macro, ``rxsec``, for the Wi-Fi 7
client chipset's receive path. These notes are for the engineers who place it
at chip level. The ports and registers are in the interface specification.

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
has no MPDU open. After a delimiter with a bad CRC every 4-byte offset is such
a place, so the link need not wait for the next valid delimiter. A packet
that ends inside an MPDU, because the PPDU ended early or the FIFO overflowed,
gives that MPDU as cut (``aborted``), and the link's next packet starts at a
later legal cut.

Timing at the boundary
----------------------

The port budgets are those of the specification's limits: the receive stream
and the two ready inputs arrive 330 ps after the clock, the output streams and
``rx_tready`` must be captured 370 ps before the next edge outside, and the
register port has 2.0 ns on each side of ``reg_clk``. Budgets count from the
mean arrival of the clock at the block's registers, so the chip-level tree
should balance ``clk`` to that arrival. Every input expects a driver no weaker
than ``BUFx4_ASAP7_75t_R``, and every output is timed into 10 fF.

``clk`` and ``reg_clk`` are asynchronous in functional mode. Only the register
handshake and the two resets cross between them, through the block's own
synchronizers. In scan shift both clocks run in phase at 100 MHz.

Resets
------

Both resets are asynchronous at the port and active low. Hold each low for at
least 20 ns with both clocks running. After a core reset the key contexts must
be installed again, because the SRAM contents are not cleared but the
installed flags are.

Power
-----

The block's supply pins are the straps of its top mesh on M8 and M9 (``VDD``
and ``VSS``). Signals use M1 to M7 only, so the chip can route over the block
on M8 and above where the mesh leaves room. The static IR drop limit of 3% is
the block's share; the chip's grid must keep its own drop within the rest.

Hand-off views
--------------

The hand-off views are the GDS, the LEF abstract (with the L-shaped outline),
Liberty models at SS, TT and FF, the final netlist, the SPEF and the SDC of
each mode. No make target builds them yet. The flow leaves the GDS, the final
netlist and the SPEF in the build folder.
