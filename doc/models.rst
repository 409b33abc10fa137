Protocol models
===============

The reorder and replay protocol is checked in two Murphi models before its RTL
is written. ``models/rxsec_messages.m`` follows the messages between the units,
and ``models/rxsec_release.m`` follows the release pipeline one core cycle at a
time, with its single-port SRAMs. Both are run by rumur through ``make model``,
which is not part of CI (``models/model.mk``). A model that finds an error
makes the target fail.

The models are written at the smallest size at which requests still collide.
Each model states its size in its constants.

.. list-table:: Model size against the block
   :header-rows: 1

   * - Item
     - Block
     - Models
   * - Key contexts
     - 16
     - 2 (a pairwise context with the session, a group context without one)
   * - Block-ack sessions
     - 4
     - 1, on the pairwise context
   * - Window and sequence space
     - 128 slots, modulo 4,096
     - 2 slots, modulo 8, starting at 6 so that every run crosses zero
   * - Replay classes
     - 16 per context
     - 1 per context
   * - Lanes
     - ``LANES`` (4)
     - 2 (message model)
   * - MPDUs between parser and reorder stage
     - staging depth
     - 3, window-move requests included (message model)
   * - Frames a transmitter sends
     - unbounded
     - 3 session frames, 2 group frames, each sent any number of times
   * - Replays of captured session frames
     - any number, any SN
     - a copy of the latest released frame, any number of times, with an SN
       from the window start to half the sequence space ahead

A frame's PN is its number plus one, and its sequence number is its number plus
6, modulo 8. Every frame can arrive any number of times and in any order, which
covers retries, duplicates and replays of captured frames. The group key is
installed with a receive sequence counter of 1, so group frame 0 (PN 1) is a
replay under the new key and group frame 1 (PN 2) is not.

A replay is a copy of the latest session frame released under the current
key, so its PN equals the counter once that frame has been checked. In the
block such a copy is a frame captured a turn or more of the sequence space
earlier, and its SN can then lie anywhere around the present window. The
models give it an SN at the window start, in the window or up to half the
sequence space ahead. A copy that lands behind the window acts like a
retransmission, which the good frames already cover.

Message model
-------------

MPDUs arrive one at a time and are allocated in arrival order. An MPDU of a
context that an install holds waits at the parser and holds the stream behind
it. Protected MPDUs take the oldest free lane, and lanes finish in any order.
The drain hands completions to the reorder stage in arrival order. Failed MPDUs
(FCS, MIC, aborted, or a frame of the old key) and unprotected MPDUs go to the
arrival-order path. A block-ack request, a hole timeout and an install are
placed in the completion order at the point where they were made, which is what
the captured allocation count does in the block. The install runs its steps
in the order of the architecture: starting PN register, command and parser
hold, forced window move, drain, key copies, counter writes, parser release.

A reference window runs beside the reorder stage in frame numbers instead of
sequence numbers, and it is updated at allocation, in arrival order, by the
same rules. A good frame that the reference accepted must never be released as
old, duplicate or replay. This is the check that an acknowledged frame is not
lost behind the window.

A replay arrives only while no MPDU is between the parser and the reorder
stage and no install runs, which keeps the run inside its time limit. The
reorder stage makes the early check when it takes the completion, against the
counter as it stands, since releases take no time in this model.

.. list-table:: Checks
   :header-rows: 1

   * - Group
     - Check
     - Model
   * - Ownership
     - A slot holds at most one descriptor, a released slot was full, every
       descriptor is released exactly once
     - both
   * - Data
     - A counter never moves backwards outside an install, only a good
       protected release that passes writes it, a delivered PN is above every
       PN delivered before on that context and key, an old-key descriptor never
       reads or writes a new-key counter
     - both
   * - Data
     - A good frame accepted by the reference window is never dropped
     - both
   * - Replay
     - A replay never takes a slot or moves the window, so it leaves with
       replay, duplicate or old
     - both
   * - Replay
     - A good frame never leaves its slot before the reference window has
       released it, and the early check reads a counter that every session
       descriptor read out of the slots has already written
     - release pipeline
   * - Order
     - A session releases in sequence order, the held descriptors lie inside
       the window, the arrival-order path is a FIFO
     - both
   * - Deadlock
     - No state without an enabled rule, and from every state the traffic can
       drain, the install can finish and the window can empty
     - both

The arrival-order property is structural in both models: their arrival-order
path is a FIFO. A fault there can only come from the RTL.

Release pipeline model
----------------------

One rule firing is one core cycle, with the release stream's ready as its
input. Completions, install commands and upstream MPDUs of a held context are
separate rules, so they can fall in any cycle. The pipeline has these parts:

* a completion register from the drain, which waits while the reorder stage
  cannot take it;
* valid bits per slot in flops, with the descriptors in the single-port slot
  SRAM;
* a release pointer that walks the slots behind the window start after a move,
  and reads each full one;
* the registered slot SRAM output;
* a two-entry arrival-order queue;
* the PN stage, which reads the {context, class} row in one cycle and writes it
  in the next;
* the output register toward the RX DMA;
* the early check's probe, which waits until the slot SRAM output register
  (the reorder stage's release register) is empty and the PN SRAM port is
  free, then reads the row, compares the macro output in the next cycle and
  registers the result.

The completion is decided in the fourth cycle of its probe at the earliest. A
completion that passed the probe and started a window move keeps its result
while the move is read out, and is then written without a second probe.

A completion write has the slot SRAM before a release read. Install counter
writes have the PN SRAM before a new release read, and never take the cycle of
a release's write. The probe takes the port only in a cycle that the PN stage
and the install leave free, and not while an install's counter write is
pending. A failed, old or early-replay descriptor does not use the PN SRAM. The
key schedule takes one cycle in the model, its shortest case. The model has no
bypass.

Decisions
---------

The protocol left these open, and the models fix them as follows. The
specification should state them.

* After any window move the descriptors held from the new start onward are
  released in order, as a move by an in-order arrival does.
* A block-ack request at or behind the window start changes nothing.
* A hole timeout moves the start to the first held slot. If the hole has been
  filled by the time the earlier MPDUs have completed, the timeout does
  nothing.
* A window-move request whose count has been reached runs before the reorder
  stage takes the next completion.
* The install's forced window move is requested with the install command. It
  moves the start past the last held descriptor of each session of the
  context.
* The parser holds the stream at an MPDU of a context under install, so MPDUs
  of other contexts behind it wait too. The models find no deadlock in this.
* While an install runs, the register port holds off a second install command
  and a write of the starting PN. Only one block-ack request per session is
  pending at a time.
* Session frames and frames outside the session use different replay classes
  of one context.
* In the slot SRAM a completion write goes before a release read.

Findings
--------

The message model finds no error with the rules as stated. Its install check
on the reorder slots never decides anything, because the forced move empties
them first. Without both the forced move and that check, the model finds an
old-key descriptor that reads the new-key counter (the case of the design
review, seen here to fail). Without ``EARLY_CHECK`` it finds a replay in the
window. A block-ack request for SN 7 releases the held frame 1 (SN 7), which
brings the start to 0, and a copy of frame 1 with SN 0 then takes the slot at
the start.

The release pipeline model found two errors in the rules as first planned,
and release 1.0's window rules fail against replays. Each error has its
smallest fix, a constant of the model that can be switched off:

.. list-table::
   :header-rows: 1

   * - Error
     - Fix
     - Constant
   * - A window move by a completion beyond the window writes the slot that
       the move has still to read out
     - A completion that needs a slot waits while a window move is being read
       out. A completion beyond the window first starts the move and is
       written once the release pointer has reached the new start.
     - ``WAIT_FOR_MOVE``
   * - The install writes the counters while a descriptor of its context is
       between the slot SRAM and its PN read
     - The install also waits for every descriptor that has left its slot and
       not yet read its counter
     - ``DRAIN_PIPELINE``
   * - A replay of a released session frame takes part in the window. At the
       start or in a free slot it takes the slot, so the good frame of that
       SN is released as a duplicate or old. Ahead of the window it moves the
       start, and held good frames leave before their turn.
     - The early check of release 1.1. A session MPDU that would take a free
       slot, be released at the start or move the window first has its PN
       compared with the counter, and leaves at once with replay if it is
       not greater.
     - ``EARLY_CHECK``
   * - The probe reads the counter while the frame that the replay copies
       waits in the release register with its PN still unwritten, so the
       replay passes and takes a slot
     - The probe waits until the release register is empty
     - ``PROBE_WAIT``

With every fix the model finds no error. The specification takes all four,
the constants are true, and ``make model`` runs the fixed protocol.
``make model MODEL_WITHOUT="WAIT_FOR_MOVE DRAIN_PIPELINE"`` runs the protocol
as first planned, and ``MODEL_WITHOUT=EARLY_CHECK`` runs release 1.0's window
rules. Both show the errors again.

Without ``EARLY_CHECK``, both models stop at the first replay that takes a
slot. In the release pipeline model, frame 0 (SN 6) is written to its slot and
read out, which moves the start to 7. A copy of frame 0 with SN 7 arrives and
is written to the slot of SN 7. A copy of the model was also run with the two
replay assertions deleted and the copy's SN held to one of the three places.
The reference window then finds the harm in each of them:

* at the start, the copy holds SN 7 and the good frame 1 (SN 7) that follows
  is released as a duplicate;
* in the free slot, the copy holds SN 0 and the good frame 2 (SN 0) is
  released as a duplicate;
* ahead of the window, frame 2 is held behind the missing SN 7, and a copy
  of frame 0 with SN 2 moves the start to 1, so frame 2 is read out before
  SN 7 (assertion ``good frame released ahead of the reference window``).

Without ``PROBE_WAIT``, the probe of frame 2 reads the counter while frame 1
waits in the release register behind a held output. Frame 2 still passes, but
the assertion on the probe's read fails. With that assertion deleted, the
model finds a copy of frame 0 that arrives while frame 0 waits there, passes
the probe and takes a slot.

Testbench cases
---------------

Each counterexample is written here as a stimulus at full size. PNs rise with
the sequence number unless stated.

Replay takes part in the window
    Session on TID 0 of pairwise context 3, window start 0. Send good MPDUs
    SN 0 to 9 with PNs 5,000 to 5,009 and let them leave. Then send a frame
    captured one turn of the sequence space earlier, SN 10 with PN 914, and
    after it the good MPDU SN 10 with PN 5,010. The copy must leave at once
    with replay set, and SN 10 must leave with status good. Release 1.0
    releases the copy at the start and moves it to 11, so SN 10 leaves old.
    With SN 12 and PN 916 on the copy, followed by good SN 12, 10 and 11,
    release 1.0 lets the copy take slot 12 and SN 12 leaves as a duplicate.
    With good SN 12 held first and then a copy with SN 300 and PN 1,204,
    release 1.0 moves the start to 173 and flushes SN 12, and the good SN 10
    and 11 that follow leave old. With the early check every copy leaves at
    once with replay set, and the good MPDUs leave good and in sequence.

Window move writes the slot it frees
    Session on TID 0 of pairwise context 3, window start 0. Send good MPDUs
    SN 5 (PN 1,005) and then SN 133 (PN 1,133), with no MPDU in between.
    SN 133 moves the start to 6, and its slot (5) still holds SN 5. SN 5 must
    be released with status good and SN 133 must stay held. The rules as
    stated overwrite SN 5, which is never released.

Window move releases the moving MPDU early
    Same session, window start 0. Send good MPDUs SN 3 (PN 1,003) and then
    SN 130 (PN 1,130). SN 130 moves the start to 3, and its slot (2) lies in
    the walked range. SN 3 must be released with status good and SN 130 must
    stay held. The rules as stated read SN 130 during the walk, release it
    first and write its PN, so SN 3 fails as a replay.

Install overtakes a released descriptor
    Pairwise context 3, session on TID 0, window start 100. Hold release ready
    low. Send good MPDUs SN 100, 101 and 102 with PNs 5,000,100 to 5,000,102.
    Write a starting PN of 0 and the install command for context 3, keep ready
    low for 500 more cycles, then raise it. Then send a new-key MPDU SN 103
    with PN 1. SN 100 to 102 must leave with status good, and SN 103 must pass.
    The rules as stated let the install write the counters while SN 102 sits
    in the slot SRAM output register, so SN 102 passes against 0, sets the
    counter to 5,000,102, and SN 103 fails as a replay.

Run figures
-----------

Runs of ``make model`` on 4 threads, ``cc -O2 -mcx16``, rumur 2025.02.02, with
the constants switched off by ``MODEL_WITHOUT``. The message model without an
error took 232 s, and 254 s in a second run on a busier machine, which is most
of the five-minute limit of ``make model``. A run that reaches the limit fails,
so a larger size needs a cut elsewhere. The release pipeline model now drops
every descriptor field that no check reads once the descriptor has entered the
arrival-order path or passed the PN stage's write. With the probe and the
replays added it has about a quarter of the 13,208,371 states of its version
without them. The state counts of the runs that stop at an error vary a little
from run to run with the timing of the threads.

.. list-table::
   :header-rows: 1

   * - Model
     - Constants
     - Result
     - States
     - Rules fired
     - Seconds
   * - Message
     - as stated
     - no error
     - 14,276,874
     - 56,711,019
     - 232
   * - Message
     - without ``EARLY_CHECK``
     - replayed frame takes a slot
     - 150,584
     - 364,976
     - 1
   * - Release pipeline
     - as stated
     - no error
     - 3,545,313
     - 10,976,142
     - 77
   * - Release pipeline
     - without ``EARLY_CHECK``
     - replayed frame takes a slot
     - 1,649
     - 2,623
     - 0
   * - Release pipeline
     - without ``PROBE_WAIT``
     - early check reads a counter that a release ahead of it has still to
       write
     - 32,350
     - 67,428
     - 0
   * - Release pipeline
     - without ``DRAIN_PIPELINE``
     - old-key descriptor meets new-key counter
     - 483,690
     - 1,337,803
     - 1
   * - Release pipeline
     - without ``WAIT_FOR_MOVE`` and ``DRAIN_PIPELINE``
     - slot read out of turn
     - 1,913
     - 3,394
     - 0

Left out
--------

The models do not cover these, and the testbench must:

* more than one session, and sessions of different contexts moving at once;
* 16 replay classes per context and the 16 counter writes of an install (one
  class, one write);
* replays of frames older than the latest released one, whose lower PN the
  early check treats the same way, and more than one replay in flight in the
  message model;
* a copy of a frame still held in the window, sent with another SN (the AAD
  masks the SN, so the MIC still holds). Its PN is above the counter, so it
  passes the early check and takes a slot or moves the window, as a copy of
  the release pipeline model with such copies shows. The rule of release 1.1
  does not cover this case;
* unprotected session MPDUs, fragments, and frames outside the session that
  write the session's counter, which the specification argues;
* a key schedule longer than one cycle, and the lane stall of its key-copy
  writes;
* block-ack requests, hole timeouts and failed MPDUs in the release pipeline
  model, which the message model covers;
* the register port's clock crossing and the hole timer's count;
* resets.
