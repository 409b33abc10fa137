resets-r13-01: a core reset in the middle of a packet, and a BAR write around an MPDU's arrival
================================================================================================

The design review of release 1.3 found two gaps in the texts (M6.8 and M6.9).
Window moves and session writes meet the MPDUs at their allocation, which the
interface did not say, and the receive stream after a core reset in the middle
of a packet was not specified. Both were settled from the RTL, and the texts now
state them (interface specification, Reorder and replay, Resets and Details;
specification, Scanner to parser and Reorder and replay). This run added two
cases to the end of the reset run and measured what the block does in them. The
RTL is that of main at 153e389, unchanged.

What was run
------------

``tests/gen_cases.py resets`` wrote four new case files, and the existing
``resets*`` files came out byte for byte the same. ``tests/run_bench.sh`` ran
the twelve runs in Verilator 5.046 and in the four-state simulator, and all 24
passed. The reset run of ``rxsec_s32`` (``DESIGN_JSON=designs/rxsec_s32.json
tests/run_bench.sh -- resets``) passed in both simulators as well. ``signoff run
signoff/rxsec.toml --only design,bench,coverage -j 4`` into a folder of its own
gave PASS for all three groups, with 98.9% of the lines and 98.8% of the
branches covered by the design's own bench.

The timing figures of every run are those of the verification document's tables,
in both simulators. The reset run now simulates 286 us instead of 243 us
(386,698 cycles instead of 328,946 in Verilator), and took 4.0 to 4.2 s in
Verilator against 3.3 s before the change, on the same shared machine.

Rest of a packet after a core reset
-----------------------------------

``resets_cut`` is one 64-beat packet with an unprotected QoS data MPDU (SN 76)
whose payload carries a whole subframe at byte 128 of the packet: a valid
delimiter, a 70-byte QoS data MPDU (SN 77) with a good FCS, and padding. Played
whole, it gave the outer MPDU alone. Played again with ``rst_n`` low for 20 ns
after its first 8 beats, and with the other 56 beats sent after the reset, it
gave SN 77 with ``good`` and its 66 plaintext bytes, and no other output::

  case resets_cut: 65 stimulus records, 63 plaintext beats, 1 descriptors
  resets_cut: rst_n after 8 of 64 beats, then the rest as a packet, descriptors 1

The scanner therefore searches from the first beat after the reset, as the
RTL reads (the reset sets the walk to the start of a packet and nothing drops
beats up to the next ``rx_tlast``). The interface now asks the source to restart
at a packet boundary after a core reset.

BAR write around an MPDU's arrival
----------------------------------

``resets_bar`` starts session 0 at WinStart 100 and sends SN 100 (a 70-byte
unprotected QoS data MPDU) with a ``BAR0`` = 110 write behind it. In
``resets_bar_after`` the write is ahead of SN 100, which then leaves ``old``.
The run played ``resets_bar`` 100 times, with the write requested 40 cycles
into the play and the beats of SN 100 starting 0 to 99 cycles in. Lines from
the Verilator log, with times from the rise of ``reg_req``::

  BAR race, delay 26: MPDU first; from reg_req, first byte -15.26 ns, first plaintext beat -0.46 ns, reg_ack 29.00 ns
  BAR race, delay 47: MPDU first; from reg_req, first byte -0.10 ns, first plaintext beat 14.70 ns, reg_ack 29.00 ns
  BAR race, delay 48: move first; from reg_req, first byte 0.78 ns, first plaintext beat 15.58 ns, reg_ack 29.00 ns
  BAR race, delay 87: move first; from reg_req, first byte 29.58 ns, first plaintext beat 44.38 ns, reg_ack 29.00 ns
  BAR race: 100 plays, MPDU first in 47 (27 of them required), move first in 53 (13 required)

==========================================  ============  ==================
Plays                                       Verilator     Four-state
==========================================  ============  ==================
MPDU first, first plaintext beat before     27            26
``reg_req`` (required)
MPDU first, in between                      20            21
Move first, in between                      40            38
Move first, first byte after ``reg_ack``    13            15
(required)
==========================================  ============  ==================

``reg_ack`` rose 29.0 ns after ``reg_req`` in every play. In both simulators
SN 100 came first in every play in which its first byte was accepted 0.10 ns
or more before ``reg_req`` rose, and the move came first in every play from
0.48 ns after. The interface allows either order here for a first byte from
about 15 ns before ``reg_req`` (the first plaintext beat followed the first
byte by about 14.8 ns) to 29 ns after it, and the order changed near the
earlier end. The allocation of this MPDU therefore followed its first byte by
about as long as the write's request followed ``reg_req``. The delay is counted from
the end of the setup writes and the write waits for a ``reg_clk`` edge, so the
times do not grow evenly with the delay (delay 45 had its first byte at +3.32
ns and the move first).

Checks seen to fail
-------------------

Each new check was run on a bad input in a copy of the tree in the build
folder, with ``tests/run_bench.sh verilator -- resets``.

==============================================  =============================================
Bad input                                       Result
==============================================  =============================================
``resets_bar.desc`` and ``resets_bar_after``'s  FAIL at delay 0: the move went first, but the
swapped                                         MPDU's first plaintext beat was accepted
                                                before reg_req rose
RTL copy whose ``bar_valid`` comes 60 core      FAIL at delay 86 (first byte at +29.14 ns):
cycles after the write is carried out           the MPDU went first, but its first byte was
                                                accepted after reg_ack rose
``resets_cut_rest`` expecting no output, as     FAIL: plaintext beat beyond the 0 expected,
the review's test asked                         the first beat of SN 77
==============================================  =============================================

What was not run
----------------

The mutant and gate-level checks were not run on the new bench. The review's own
M6.8 case, an MPDU whose first beats wait at the parser for the start window
while the write lands, was not built: the race uses a short MPDU that the
parser allocates as soon as its header has arrived. ``SESSION`` and ``INSTALL``
writes and hole timeouts meet the MPDUs by the same count in the RTL, but only
the ``BAR`` write was raced. The chance that random ciphertext in the rest of a
packet holds a valid delimiter (about one word in 65,536) was computed, not
measured.
