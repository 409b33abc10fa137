# Hinnoya-RXSEC

Hinnoya-RXSEC is the receive decryption and replay-check block of a Wi-Fi 7
client chipset. It splits the A-MPDUs of three links into MPDUs, decrypts the
protected ones with CCMP-128 or GCMP-256 in parallel crypto lanes, checks FCS,
MIC and PN, releases block-ack sessions in sequence order, and hands plaintext
and descriptors to the RX DMA. It is one flat ASAP7 macro, `rxsec`, closed at
1.35 GHz (740.7 ps) at SS, 0.63 V, 100 C, with a 200 MHz register port.

![Final placement of rxsec with the cells coloured by unit and no wires](doc/units.png)

The picture (`make unit-picture`, from the final DEF of release 2.2, layout r22-01)
shows the L-shaped block
with the notch at the top right. Lane 0 is light blue and lane 1 dark blue,
each beside its key SRAM at the top edge. The eight staging banks (dark green)
stand in the bottom arm, with the scanner (orange), parser (yellow) and drain
(red-orange) around them. At the right end are the key schedule (pink), the
registers (light green), the reorder stage (violet, with its two SRAMs) and
the replay check (brown, with its PN SRAM). Grey cells are the clock trees and
port buffers.

The block has two crypto lanes (`LANES` = 2, set from the first synthesis by
the plan's cell-count rule, see `runs/synth-01-lanes.rst`) and 13 SRAMs. The
layout is 262.44 by 174.96 um with a notch of 104.976 by 78.84 um at the top right
(40.00% of the width by 45.06% of the height; up to release 1.3, 77.76 um high).

Release 1.1 adds an early replay check to the reorder stage, as a functional
ECO on release 1.0's routed layout, and release 1.2 the MLD addresses of the
AAD and nonce, as a functional ECO on release 1.1's. Release 1.3 starts an MPDU
in staging before all of it fits, so that 11,454-byte MPDUs reach the three
links' peak, and is laid out again from synthesis on release 1.2's outline and
pins. Release 2.0 is release 1.3's RTL laid out on the requirements' outline, with
the notch at 45% of the height and a new LEF. Release 2.1 mends eight faults of the
reorder stage, the parser and the scanner, covers the block's M8 supply metal in the
LEF, and is laid out again from synthesis on release 2.0's outline and pins. Release
2.2 takes an unprotected frame's session membership from its context's key state at
the frame's allocation, and is laid out again on the same outline and pins (see the
release sections below).

## Targets and results

Release 2.2's figures are from the recorded run signoff-16, `make signoff` from a clean
checkout of commit d02991e, which gave SIGNOFF PASS (`runs/signoff-16.rst`), followed
by the project's own scripts in the same make call. Release 2.1's are from its recorded
run signoff-15 (commit 9b834a5), and release 2.0's from signoff-13 (commit d7ef578),
equal to those of its release run signoff-14. The derivative `rxsec_s32`'s release 1.2
figures are from its recorded run signoff-s32-06 (clean checkout of commit d02991e) and
its release 1.1's from signoff-s32-05 (commit c3cb34a), with its own limits where they
differ. Releases 1.0 to 1.3 and the derivative's release 1.0 are in their records
(signoff-04, signoff-06, signoff-07, signoff-08, signoff-11 and signoff-s32-01).
Records are in `runs/`.

| Target | Limit | Release 2.2 | Release 2.1 | Release 2.0 | rxsec_s32 1.2 | rxsec_s32 1.1 |
| --- | --- | --- | --- | --- | --- | --- |
| Setup at SS, 5% OCV, 22 ps uncertainty | 0 ps or better | +33.4 ps | +48.6 ps | +38.8 ps | +19.5 ps | +29.2 ps |
| Hold at FF / SS, 8 ps uncertainty | 0 ps or better | +9.1 / +29.8 ps | +8.2 / +29.9 ps | +10.0 / +30.9 ps | +12.4 / +36.6 ps | +11.3 / +36.2 ps |
| Scan shift mode, setup at SS / hold at FF | 0 ps or better | +488.3 / +9.1 ps | +419.8 / +8.2 ps | +435.0 / +10.0 ps | +462.6 / +12.4 ps | +445.9 / +11.3 ps |
| Port budgets (330 ps in, 370 ps out, 2.0 ns register port) | met | met, port registers 21.8 ps from the mean | met, port registers 13.1 ps from the mean | met, 11.5 ps | met, 29.2 ps (limit 37.0) | met, 35.2 ps (limit 37.0) |
| Die area of the bounding rectangle | at most 45,917 um2 (rxsec_s32: goal at most 57,954) | 45,916.5 um2 | 45,916.5 um2 | 45,916.5 um2 | 57,953.8 um2 | 57,953.8 um2 |
| Notch at the top right, width x height | at least 40% x 45% of the rectangle | 104.976 x 78.84 um (40.00% x 45.06%) | 104.976 x 78.84 um (40.00% x 45.06%) | 104.976 x 78.84 um | 117.936 x 88.56 um (40.00% x 45.05%) | 117.936 x 88.56 um (40.00% x 45.05%) |
| Starting utilization on the L | 64% | 64.8% (67.7% routed) | 64.8% (67.4% routed) | 64.8% (67.3% routed) | 64.7% (67.8% routed) | 64.7% (67.6% routed) |
| Static IR drop | 3% | 1.81% (12.7 mV) | 1.75% (12.2 mV) | 1.81% (12.7 mV) | 1.74% (12.2 mV) | 1.74% (12.2 mV) |
| SLVT share / RVT share | at most 35% / at least 35% | 0% / 71.6% (LVT 28.4%) | 0% / 73.9% (LVT 26.1%) | 0% / 72.8% | 0% / 69.0% (LVT 31.0%) | 0% / 68.9% (LVT 31.1%) |
| CCMP-128 tail, last block to MIC verdict | 25 cycles | 23 cycles (27 with an install's four key copy writes in the window) | 23 cycles (27 with an install's four key copy writes in the window) | 23 (27) | 23 (27) | 23 (27) |
| Sustained CCMP-128 throughput a lane | 750 bytes per 1,000 cycles | 768 | 768 | 768 | 769 | 769 |
| Signals | M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 |
| DRC, LVS, routing | no marker | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 |
| Clock-pin slew at TT (sign-off's limit) | 60 ps | 32.3 ps | 31.9 ps | 31.8 ps | 31.6 ps | 36.1 ps |
| Coverage, lines / branches (design's bench) | 90% / 90% | 99.4% / 99.0% | 99.4% / 99.0% | 98.9% / 98.9% | 99.4% / 99.0% | 99.4% / 99.0% |
| Mutants caught by the design's bench, all / control logic | 26 of 30 / 14 of 20 | 29 / 19 (one control mutant proved equivalent) | 29 / 19 (own bench alone 28 / 19; one control mutant proved equivalent) | 29 / 18 (own bench alone 28 / 18) | 28 / 20 (two mutants proved equivalent) | 28 / 20 (two mutants proved equivalent) |
| Scan chains | balanced, all registers | 16 of 871 or 872 flops, every register | 16 of 872 or 873 flops, every register | 16 of 867 or 868 | 16 of 909 or 910 flops, every register | 16 of 909 or 910 flops, every register |
| Placed cells (plan: about 80,000) |  | 81,375 with 13 SRAMs | 80,200 with 13 SRAMs | 80,344 | 89,369 with 21 SRAMs (limit 170,000) | 88,350 with 21 SRAMs (limit 170,000) |
| Power in the workload at TT |  | 97.1 mW | 96.9 mW | 97.5 mW | 121.2 mW | 120.6 mW |
| CCMP-128 with 11,454-byte MPDUs, three links | at least 1,067 bytes per 1,000 cycles | 1,387 | 1,387 | 1,387 | 1,591 | 1,591 |

## Release 1.0

Release 1.0 is the design at commit 40515ce. Its release run, signoff-04, was
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout of that commit
with an empty build folder, and gave **SIGNOFF PASS** at the release bars
(30 checks passed, the lock and the kept views among them), with every own
script passing in the same make call (`runs/signoff-04.rst`). The same make
call built every hand-off view (`make handoff`). The commit that carries this
section adds only this README section and the run's records, so its build and
sign-off inputs are those of 40515ce. At the release bars the mutant check
counts the design's own bench alone: 28 of 30 mutants and 19 of 20 in control
logic caught, against bars of 26 and 14. What stays open is listed below.

## Release 1.1

Release 1.1 closes design review M3. A station that records a protected frame
and sends it again later could use it against a block-ack window: ahead of
the window it moved WinStart and flushed the held MPDUs, at WinStart it
pushed WinStart past the genuine MPDU, and in a free slot it took the
genuine MPDU's place. The reorder stage now compares a good session MPDU's
PN with its replay counter before the MPDU takes a slot, is released at
WinStart or moves the window, and releases a replay at once with `replay`
(interface specification, Reorder and replay). The new `m3_windows` run
failed on release 1.0's RTL (run m3-01) and passes on the RTL and on the
signed-off netlist. The protocol models check the rule (`make model`).

The change was made as a functional ECO on release 1.0's routed layout, as
a block owner makes one after hand-off (run eco-01). `make` rebuilds release
1.0 from its RTL in `release/1.0/`, checks the rebuilt DEF and netlist
against the release's digests, and adds the 128 cells of the patch in
`eco/` with every other cell locked. Sign-off's `frozen` check holds the
ports, pins, pin order, outline, placement and clock tree to release 1.0's,
with the five new registers listed as new clock-tree sinks. The LEF is byte
for byte release 1.0's. The integration notes list what changed for chip
integration, including the Liberty models' changes and the host's rules for
block-ack sessions.

The release run signoff-06 was `make signoff SIGNOFF_FLAGS=--release` from a
clean checkout of commit ff5f14e with an empty build folder, and gave
**SIGNOFF PASS** at the release bars (31 checks passed, the lock, frozen,
the ECO's goals, the kept views and the record among them), with every own
script passing in the same make call (`runs/signoff-06.rst`). At the release
bars the mutant check counts the design's own bench alone: 28 of 30 mutants
and 19 of 20 in control logic caught. A second draw of sign-off's DRC windows
and mutants on the release layout is in the same record. The commits after
ff5f14e add this README's figures, the run records and, for that draw's
survivors, new scenarios in two bench runs. The RTL, the flow and the layout
are those of ff5f14e.

## Release 1.2

Release 1.2 closes design review M4. The client is a non-AP MLD on three
links, and under IEEE Std 802.11be-2024 (12.5.2.3.3) an individually
addressed data frame between it and its AP MLD is protected with the MLD MAC
addresses, while the frame on the air carries link addresses. Release 1.1
built the AAD and nonce from the received header, so every such frame on a
link whose addresses differ from the MLD addresses failed with `mic_error`.
New registers hold the client's and the AP MLD's addresses, and the host marks
the key contexts of the association at install (`INSTALL[5]`). For a marked
context's individually addressed frames the parser puts the MLD addresses into
the AAD's Address 1 and 2, into Address 3 where it holds the BSSID, and into
the nonce's Address 2; the plaintext header stays as received (interface
specification, Nonce and AAD). With every mark clear the block behaves as
release 1.1. The new `mld` run failed on release 1.1's RTL (run mld-01) and
passes on the RTL and on the signed-off netlist. The rule was written from
secondary sources, since the standard's text was not available (design
review, M4.1); a review of the changed texts gave 21 findings, entered as
M4.4 to M4.24 with their outcomes.

Every register of the block is now on the scan chains: the 243 registers of
release 1.2 and release 1.1's five registers, which were plain flops, joined
the 16 chains, now of 867 or 868 flops, and the own scan-shift check shifts
through all of them.

The change was made as a functional ECO on release 1.1's routed layout (run
eco-02). `make` rebuilds release 1.0 from `release/1.0/`, applies release
1.1's ECO with `release/1.1/` as its reference, checks both against their
releases' digests, and then adds the patch of `eco/rxsec_mld.*` with every
other cell locked. Sign-off's `frozen` check holds the ports, pins, pin order,
outline, placement and clock tree to release 1.1's, with the new registers
listed as new clock-tree sinks and two of release 1.1's registers, whose
wider scan flops moved aside, as moved cells. The LEF is byte for byte
release 1.1's. The integration notes list what changed for chip integration:
the new registers and their reset values, the host's steps at association and
key install, the chain lengths and the timing models' changes.

Three mutants of the second draw were open after release 1.1. A reset sweep
at the end of `resets` now catches the one that needed a reset on one exact
cycle; the other two only move outputs in time, and the bench now checks the
cycle figures that the interface specification promises, within which they
stay (`doc/verification.rst`). Sign-off's bench takes twelve runs at most, so
the `errors` scenario now plays at the end of `mixed` to make room for `mld`.

The recorded run signoff-07 was `make signoff` from a clean checkout of
commit 4069788 with an empty build folder, and gave **SIGNOFF PASS** (30
checks passed, the lock, frozen, the ECO's goals and the kept views among
them), with every own script passing in the same make call
(`runs/signoff-07.rst`). The release run signoff-08 was `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of commit 3bfc133 with an
empty build folder, and gave **SIGNOFF PASS** at the release bars (31 checks
passed, the record among them), with every own script passing in the same
make call and a layout byte for byte that of signoff-07 (`runs/signoff-08.rst`),
followed by a third draw of DRC windows and mutants on the release layout.
At the release bars the design's own bench caught 28 of 30 mutants and 19 of
20 in control logic. The commits after 3bfc133 add this section's figures, the
run records and a fix to a unit bench's port list; the RTL, the flow and the
layout are those of 4069788.

## Release 1.3

Release 1.3 settles three weaknesses of release 1.2 in the RTL, its tests and a new
layout. Every target stays as it was.

The CCMP-128 tail. The lane tail monitor starts in the cycle in which the staging
bank's output register holds the last payload block's second word and ends at the
lane's verdict, the specification's two points, and both give 23 cycles (run tail-01,
design review M4.21). A trial case with 30% receive gaps had taken 25 cycles because
two key copy writes of an install stalled the lane after it had sent its last read.
Key copy writes are contention: the specification now counts them from two cycles
before the lane requests the last block until three cycles before the verdict, and
each adds one cycle, up to 27 cycles with an install's four writes. In a sweep over
receive gaps of 0 to 50% every CCMP-128 job without contention took 23 cycles, and in
bursts of one to four writes every job took 23 cycles and one per write in that window
(runs tail-01 and tail-02). The monitor holds every job to that rule. No RTL changed
for the tail.

The early start. Staging now starts an MPDU once the smaller of its worst case and a
start window of 64 words is free and writes each later word when room is left
(specification, Allocation, with its case table and why no allocation state can
deadlock). The configuration package sets both (`EARLY_START`, `START_WORDS`);
`rxsec_s32` keeps its 256-word window and its released netlist. With CCMP-128 MPDUs of
11,454 bytes the block carries 1,387 payload bytes per 1,000 cycles (release 1.2:
795), above the three links' peak of 1,067, and 1,985 with GCMP-256 (run
throughput-r13-01). A window of 256 words fell to 998 with 11,454-byte and
2,862-byte MPDUs in turn, and 64 words gives 1,210 there and stays above the peak over
a sweep of the second length from 2,000 to 5,000 bytes (runs throughput-r13-02,
window-sweep-01 and throughput-r13-03, design review M6.1). The receive-stall promise
is derived again for every cause, the zero fill of a cut MPDU and the reorder stage's
read-out included, and stays 24,000 cycles, now in both designs, so the receive FIFOs
stay about 25.7 KB. No field at a port changes.

Review and tests. Before the layout, the plan was reviewed against the requirements
and the specification alone, and the 14 findings are in the design review (M6.1 to
M6.14) with their outcomes. The bench runs `maxmpdu` in `rxsec`'s sign-off runs, with a
goal of at least 1,067 on its figure, and checks the cause of every clean receive
stall in every run, allowing the 9 cycles of lag that the specification gives
(`tests/stall_causes/bad_inputs.sh` shows it failing on three faults). The `resets`
run now also races a `BAR0` write against a session MPDU in 100 positions and cuts a
packet with a core reset (run resets-r13-01).

The layout. Release 1.3 is laid out from synthesis with release 1.0's floorplan, every
signal pin placed from release 1.2's LEF (`flow/rxsec/`, floorplan notes, Release
1.3). Its LEF is release 1.2's byte for byte, and sign-off's frozen check holds the
ports, pins, pin order and outline to the rebuilt release 1.2. It does not hold the
placement, clock tree, wires or timing models, which are new. Seven layouts judged
the changes (runs r13-01 to r13-07): the PN SRAM clocked a tree level earlier, which
took setup from +0.6 to +33.0 ps, repair on the global routes aimed at 30 ps, and,
after the first sign-off failed at 3.52% of static drop under a cluster of clock leaf
buffers (run signoff-10), every placement guide removed before the clock tree, as the
derivative had needed for its register guide (1.89%). The derivative's narrow ingress
column was weighed and not taken. The starting utilization is 64.6% on the L against
64%, because the netlist has 249 registers more than release 1.0's floorplan was
sized for.

The recorded run signoff-11 was `make signoff` from a clean checkout of commit
6807d1a with an empty build folder, and gave **SIGNOFF PASS** (29 checks passed,
frozen, the goals and the kept views among them), with release 1.2 rebuilt byte for
byte before sign-off and the project's own scripts after it (`runs/signoff-11.rst`).
Its figures are in the targets table's first column. Setup at SS is +22.8 ps, on the
receive data into the scanner's input buffer, whose paths carry hold buffers from the
repair before routing; release 1.0's +29.4 ps was not reached. The first recorded run,
signoff-10 on the layout before the guides were removed, failed only the static drop
(`runs/signoff-10.rst`). The release run signoff-12 was `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of commit 41d5bc3, which adds
signoff-11's record and documents to 6807d1a, with an empty build folder. It gave
**SIGNOFF PASS** at the release bars (30 checks passed, the record's 29 figures equal to
signoff-11's), built the same final DEF and netlist, and the own scripts passed in the
same make call (`runs/signoff-12.rst`). The commits after 41d5bc3 change documents, run
records, the layout pictures and the order in which CI runs its checks, not what is built.

Releases that stay buildable. `make check-release` rebuilds release 1.2 from its own
sources (`release/1.2`, `make ... RELEASE=1.2`) and holds its final DEF and netlist to
the digests of signoff-07. It takes about 12 minutes, so it left CI and runs in `make
signoff`, where the recorded run passed it. `rxsec_s32`'s RTL still synthesizes to its
released netlist (`make check-release-synth VARIANT=s32`, in CI), and `make signoff`
also rebuilds its released layout and holds it to its digests (`release/rxsec_s32`).
Release 1.3's RTL and layout digests are kept in `release/1.3`.

## Release 2.0

Release 2.0 gives the block the requirements' outline. Up to release 1.3 the notch was
77.76 um high, 44.4% of the height, so the block took a strip of 0.97 by 104.98 um from
the corner that belongs to the MAC controller's memories (design review, M6.10). The
RTL is release 1.3's and the function does not change; the LEF does, so this is a new
major release for chip integration.

The outline. The rectangle stays 262.44 by 174.96 um (the locked die-area goal). Each
edge of the notch now goes to the first lattice point that leaves it at least its
share, the horizontal one on a lattice of two rows: the notch is 104.976 by 78.84 um,
40.00% by 45.06% (floorplan notes, Outline, where three lattices are weighed). The core
loses 113.4 um2 and the floorplan starts at 64.8% on the L against 64% (release 1.3:
64.6%). No shape of the block lies in the corner: the floorplan check now requires at
least 40% by 45%, and `scripts/corner_check.py`, run by `make handoff`, holds the LEF's
pins and obstructions, the GDS's shapes on every layer and the DEF's outline to the
corner. Its bad inputs (`flow/handoff/corner_bad_inputs.sh`) are release 1.3's LEF and
outline, an obstruction and a GDS box planted in the corner; run by hand on release
1.3's rebuilt GDS it found 89 faults there.

The pins. The 77 register-port pins on the notch's horizontal edge move 1.08 um down
with it and keep their x, layer and size, so their order along the edge is kept; every
other signal pin keeps release 1.3's shape. `scripts/lef_pins.py` compares the two LEFs
pin by pin and fails on any other change; the integration notes list every moved pin
(Changes in release 2.0). Sign-off's frozen check holds the ports and the pin order to
the rebuilt release 1.3. It does not hold the outline and the pin shapes, which change,
and it excepts three notch-edge pins that it sorts to the right side of the rectangle
once the edge is lower, though they keep their x and order (the reason is in
`signoff/rxsec.toml`). Cells, clock tree and wires are a new layout.

The layout and its port timing. Layout r20-01 is release 1.3's floorplan on the new
outline (`runs/r20-layout.rst`): no SRAM stands on the moved edge, the register guide
and the rows under the edge end 1.08 um lower, and the ten M9 straps under the notch
end at 95.12 um. Global routing had fewer crowded edges than release 1.3 (250 against
360 over the adjusted capacity). Before repair, the flow's port timing was made to
agree with sign-off's (run port-timing-01): the SDC counts every port budget from the
register nearest the clock's mean arrival and picks it when it is read, and the flow
read it before any parasitics, so it counted from a register whose arrival with wires
was about 13 ps early. On release 1.3's layout the flow read the port paths 11.8 ps
better in setup and 12.7 ps worse in hold than sign-off on average, and its hold repair
had put up to seven buffers on a receive data trunk. The flow now reads the SDC once
the wires are estimated or extracted, as sign-off does: the differences fall to -3.0
and -0.5 ps, the stream input trunks carry 72 hold buffers instead of 280, and sign-off
reads +38.8 ps of setup at SS, past release 1.0's +29.4 ps (release 1.3: +22.8 ps).

The recorded run signoff-13 was `make signoff` from a clean checkout of commit
d7ef578 with an empty build folder and an empty HOME, and gave **SIGNOFF PASS** (29
checks passed, frozen, the goals and the kept views among them), with releases 1.2
and 1.3 rebuilt byte for byte beside the layout and the project's own scripts after
sign-off, the corner check and the pin comparison among them (`runs/signoff-13.rst`,
108.5 minutes in all). Its figures are in the targets table's first column, with the
five worst paths of each mode and what limits them in the run record: setup binds on
the scanner's queue logic at +38.8 ps, hold on scan-chain hops at the hold repair's
10 ps aim. The release run signoff-14 was `make signoff SIGNOFF_FLAGS=--release`
from a clean checkout of commit 5ca5ae2, which adds signoff-13's record and the
release documents to d7ef578, with an empty build folder and HOME. It gave
**SIGNOFF PASS** at the release bars (30 checks passed, the record's 29 figures
equal to signoff-13's; mutants by the design's own bench 28 of 30 and 18 of 20),
built the same final DEF and netlist, and the own scripts passed in the same make
call (`runs/signoff-14.rst`, 101 minutes). The commits after 5ca5ae2 change run
records and documents, not what is built.

Releases that stay buildable. `make check-release` rebuilds releases 1.2 and 1.3 from
their own sources (`release/1.2`, `release/1.3`, with `RELEASE=1.2` or `1.3`) in folders
of their own and holds their final DEF and netlist to their digests; `make signoff`
runs both beside release 2.0's layout, four threads each, before sign-off, and its own
checks rebuild `rxsec_s32`'s released layout (`make check-release VARIANT=s32`). CI
runs only the derivative's synthesis against its released netlist (`make
check-release-synth VARIANT=s32`), for its time. In signoff-13 release 2.0's layout
took 6 minutes from synthesis to GDS, the rebuilds of releases 1.2 and 1.3 about 9
minutes each beside it, and the derivative's layout 6.5 minutes in the own scripts. CI
took 32 minutes on a clean checkout of 516ac4b beside that run (Building and testing).
Release 2.0's RTL, settings and layout digests are kept in `release/2.0` (`make
RELEASE=2.0 final`).

## Release 2.1

Release 2.1 mends eight faults that release 2.0's RTL shares with every earlier
release and with `rxsec_s32`, for every lane count:

| Fault in release 2.0 | Release 2.1 |
|---|---|
| A second `BAR` or `SESSION` write to a session replaced the first while it waited behind an MPDU | requests wait in a queue of eight in the order they were made; a write that finds it full waits for `reg_ack` |
| One session's requests that fell due together ran in a fixed order (start or end, BAR, timeout, install flush) | they run in the order they were made, a hole timeout in the place where it fired |
| A hole timeout that fired while a move waited acted on the moved window | a release from the window drops a timeout that has not acted |
| An unprotected frame joined an encrypted session while its context was being installed (M3.5) | the context counts as keyed during an install |
| An unprotected frame whose key map entry {link, 0, 0} was not valid was taken as context 0 | it belongs to no session |
| A protected frame cut inside the last word of its CCMP or GCMP header was decrypted or got `unsupported` | the header is judged complete by the bytes received |
| The receive error flag marked an MPDU with no byte in the flagged beat | only MPDUs with a byte in the beat |
| Extension frames reported `sn` and `fragment` | 0, as for control frames |

The specification and the interface specification give the rules. The `requests`
case, played in the bench's `r5` run after `vectors_r8`, holds the plaintext output
so that host requests wait behind an MPDU, and checks each fault's scenarios against
the reference model; every scenario fails on release 2.0's RTL and passes on release
2.1's, in both simulators and both designs (verification notes). The reference model
had the error-flag fault too and was mended with the RTL.

The LEF abstract now covers the block's M8 supply metal. The mesh joins its M6 straps
to the M9 straps through via stacks, and each stack lands on an M8 pad, which was
neither pin nor obstruction in the abstracts up to release 2.0, so a chip router could
route into it. Every such pad is now an obstruction of its own, and the LEF check
compares the abstract with the layout's supply shapes on M8 and M9 and fails on
release 2.0's abstract (integration notes, Power, say where the chip may route). Pins,
outline and ports are release 2.0's, and sign-off's frozen check holds them against
the rebuilt release 2.0.

The layout r21-01 is new, from synthesis with release 2.0's settings
(`runs/r21-layout.rst`): 60 more registers in the reorder stage, +42.2 ps of setup at
SS in the flow and +48.6 ps in sign-off's timing groups. The clock tree is shorter
than release 2.0's, so the chip's tree must follow the new arrivals (integration
notes, Changes in release 2.1).

The recorded run signoff-15 was `make signoff` from a clean checkout of commit 9b834a5
with an empty build folder and an empty HOME, and gave **SIGNOFF PASS** (29 checks
passed; frozen held ports, pin shapes, pin order and outline to the rebuilt release 2.0),
with releases 1.2, 1.3 and 2.0 rebuilt byte for byte beside the layout and the project's
own scripts passing after sign-off, the derivative's release 1.0 rebuilt among them
(`runs/signoff-15.rst`, 70 minutes in all). Its figures are in the targets table's first
column: setup binds on a lane's address arithmetic and AES round at +48.6 ps, hold on
the receive inputs into the scanner's input buffer at +8.2 ps. No release run at the
release bars was made for release 2.1. Its RTL, settings and layout digests are kept
in `release/2.1` (`make RELEASE=2.1 final` rebuilt them byte for byte).

## Release 2.2

Release 2.1 judged an unprotected frame's session membership by its context's key
state when the frame's completion reached the reorder stage. The interface orders a
key install against the MPDUs by allocation, so a frame that the block allocated
before a keyless context's first `INSTALL` must belong to the session, but it left
outside it when it completed during or after the install, and the session's window
then stopped at its sequence number until a `BAR` write or a hole timeout. Release
2.2 mends this in `rxsec` and `rxsec_s32`, for every lane count. The parser clears
an unprotected frame's `session_candidate` when its {link, 0, 0} context is installed
or held in the allocation cycle, which is the frame's place among the requests, and
the reorder stage no longer reads the key state (interface specification, Reorder
and replay and Details; specification, MPDU table).

The `requests` case gains two scenarios in which an unprotected frame of a keyless
session context waits on the held plaintext stream while the context's first install
is written, and leaves during the install (CCMP-128) or after it (GCMP-256). Both
fail on release 2.1's RTL (the frame leaves without `in_session`) and pass on release
2.2's, in both simulators and both designs, and the front end's and the reorder
stage's unit benches check the flag at allocation (verification notes). The reference
model now gives the FCS bytes for header fields of an MPDU shorter than its MAC
header that lie on its FCS, as the interface states and the block does, and a third
new scenario sends such MPDUs.

The layout r22-01 is new, from synthesis with release 2.1's settings
(`runs/r22-layout.rst`): 4 registers fewer, 266 cells more in synthesis, +31.7 ps of
setup at SS in the flow. Its clock tree is longer than release 2.1's and close to
release 2.0's, so the chip's tree must follow the new arrivals (integration notes,
Changes in release 2.2).

The recorded run signoff-16 was `make signoff` from a clean checkout of commit d02991e
with an empty build folder and an empty HOME, and gave **SIGNOFF PASS** (29 checks
passed; frozen held ports, pin shapes, pin order and outline to the rebuilt release
2.1), with releases 1.2, 1.3, 2.0 and 2.1 rebuilt byte for byte beside the layout and
the project's own scripts passing after sign-off, the derivative's release 1.0 rebuilt
among them (`runs/signoff-16.rst`, 70 minutes in all). Its figures are in the targets
table's first column: setup binds on the early replay check's read of the PN SRAM at
+33.4 ps, hold on scan-chain hops at +9.1 ps. No release run at the release bars was
made for release 2.2. Its RTL, settings and layout digests are kept in `release/2.2`,
and the layout of the same commit matched them in signoff-16.

## Derivative rxsec_s32

`rxsec_s32` is `rxsec` with 32 KB of staging in sixteen 256x64 banks, for the
chip's next receive path. With CCMP-128 MPDUs of 11,454 bytes, the largest
that the three links carry, release 1.2 of `rxsec` held one such MPDU at a time
in its 16 KB and ran at one lane's rate, 795 payload bytes per 1,000 cycles
against the links' peak of 1,067. In the derivative two such MPDUs stand in the lanes
while a third starts to land: staging's bank count is a parameter of the RTL
(package `rxsec_config`), and in the larger staging an MPDU starts once the
smaller of its worst case and 256 words is free, each later word then waiting
for room (specification, Allocation). The bench's new `maxmpdu` run gives
1,591 payload bytes per 1,000 cycles (run maxmpdu-01). Ports, clocks, modes,
registers and promises are `rxsec`'s, the receive stall bound of 24,000
cycles included (interface specification, Timing).

![Final placement of rxsec_s32 with the cells coloured by unit and no wires](doc/units_s32.png)

The picture (`make unit-picture VARIANT=s32`) uses the colours of the one
above. The sixteen staging banks stand in eight columns in the bottom arm,
the two key SRAMs on the upper arm's top edge, lane 0's in the corner and lane
1's against the key schedule and registers, which take the arm's right end
with the register pins on the notch's vertical edge.

The derivative is laid out from synthesis on the same L, sized for 64%
starting utilization, at 294.84 by 196.56 um with 21 SRAMs (`make ...
VARIANT=s32`, `flow/s32/`, floorplan notes). Its plan was reviewed before the
layout (design review, M5.1 to M5.13). Until release 1.3, the RTL at eight
banks synthesized to release 1.2's netlist byte for byte (run release-eq-01),
and `make signoff` of `rxsec` from a clean checkout of 8b552f0 gave
**SIGNOFF PASS** with the layout and every recorded figure of signoff-07
(`runs/signoff-09.rst`).

The recorded run signoff-s32-01 was `make signoff VARIANT=s32` from a clean
checkout of commit 11dc339 with an empty build folder, and gave **SIGNOFF
PASS** (29 checks passed), with every own script and the hand-off wrapper
check passing in the same make call (`runs/signoff-s32-01.rst`). Its figures
are in the targets table's last column. Its mutant check caught 26 of 30 and
18 of 20; scenarios written after it catch 28 of 30 and 20 of 20 on the
derivative and leave `rxsec` at 28 of 30 and 19 of 20 (run mutants-s32-01).
The release run signoff-s32-02 was `make signoff VARIANT=s32
SIGNOFF_FLAGS=--release` from a clean checkout of commit 05ee961, which adds
only the record to 11dc339, and gave **SIGNOFF PASS** at the release bars (30
checks passed, the record among them), with every own script passing in the
same make call and the layout byte for byte that of signoff-s32-01
(`runs/signoff-s32-02.rst`). That layout is the derivative's release 1.0, which `make
check-release VARIANT=s32` rebuilds byte for byte from its own copies of the RTL and
settings (`release/rxsec_s32`).

Release 1.1 of the derivative takes release 2.1's RTL mends and LEF obstructions, and
is laid out again from synthesis on release 1.0's outline, pins and floorplan (layout
s32-08, `runs/r21-layout.rst`). With release 1.0's settings the mended RTL routed to
+4.8 ps at SS on unchanged lane and port paths; with rxsec's repair aims of release 1.3
(30 ps at global route, 35 ps in the ECO) and the SDC read after the parasitics it
routed to +32.5 ps. Release 1.0's floorplan had placed the left and bottom pins with the
pin placer, which moved 330 of them with the new netlist, so that sign-off's frozen
check stopped the first recorded run (signoff-s32-03), and a second one (signoff-s32-04)
stopped in the rebuild of release 1.0, whose floorplan read the current settings rather
than its own. The floorplan now takes every
signal pin from release 1.0's LEF, as `rxsec`'s takes release 1.3's, and the layout with
those pins routed to +27.8 ps at SS in the flow (88,350 cells).

The recorded run signoff-s32-05 was `make signoff VARIANT=s32` from a clean checkout of
commit c3cb34a with an empty build folder and HOME, and gave **SIGNOFF PASS** (29 checks
passed; frozen held ports, pin shapes, pin order and outline to the rebuilt release 1.0),
with release 1.0 rebuilt byte for byte beside the layout and every own script passing
(`runs/signoff-s32-05.rst`, 72 minutes). Its figures are in the targets table. The port
registers lie 35.2 ps from the clock's mean, within the limit of 37.0 ps but 4.5 ps
further than release 1.0's. No release run at the release bars was made.

Release 1.2 of the derivative takes release 2.2's mend, and is laid out again from
synthesis with release 1.1's settings, pins and floorplan (layout s32-09,
`runs/r22-layout.rst`): +16.8 ps of setup at SS in the flow, on the scanner's queue
logic and the receive inputs, which the mend did not touch. The recorded run
signoff-s32-06 was `make signoff VARIANT=s32` from a clean checkout of commit d02991e
with an empty build folder and HOME, and gave **SIGNOFF PASS** (29 checks passed;
frozen held ports, pin shapes, pin order and outline to the rebuilt release 1.0), with
release 1.0 rebuilt byte for byte beside the layout and every own script passing
(`runs/signoff-s32-06.rst`, 67 minutes). Its figures are in the targets table: setup
binds on the receive inputs into the scanner's input buffer at +19.5 ps, and the port
registers lie 29.2 ps from the clock's mean. No release run at the release bars was
made. Release 1.1 is not kept in `release/` for rebuilding; it builds from commit
20d3121.

## What is closed and what is open

Closed:

- The RTL of every unit at full size, frozen (see the specification, which
  lists the changes made since the freeze, the early replay check, the MLD
  addresses and the early start among them). The testbench's 12 runs pass in
  Verilator and in the four-state simulator on both designs, among them
  `interleave`, in which the three links' A-MPDUs share the receive stream
  subframe by subframe, `m3_windows`, `mld`, `maxmpdu` and, in the `r5` run,
  `requests`, which holds the mends of releases 2.1 and 2.2. Every run checks
  the cycle figures that the interface specification promises and the cause
  of every clean receive stall. A second bench shows that the lane and
  staging-bank clock gates gate.
- The layout through GDS, signed off in both modes: release 1.0 in signoff-03
  and signoff-04, release 1.1 in signoff-05 and at the release bars in
  signoff-06, release 1.2 in signoff-07 and signoff-08, release 1.3 in
  signoff-11 and at the release bars in signoff-12, release 2.0 in signoff-13
  and at the release bars in signoff-14, release 2.1 in signoff-15, release 2.2 in
  signoff-16, each with the project's own
  scripts passing in the same make
  call (floorplan and layout checks, equivalence, Vt mix, tail, scan shift
  through 16 chains, four-state reset check, the timing models in a wrapper,
  from release 1.3 the rebuilds of release 1.2 and of the derivative's
  release, from release 2.0 that of release 1.3 and the corner check, and from
  release 2.1 that of release 2.0, from release 2.2 that of release 2.1).
- The hand-off views: `make handoff` builds the GDS, the LEF abstract, Liberty
  at SS, TT and FF, the netlists, the SPEF, the SDC of each mode and the Vt-mix
  report. The LEF and Liberty are kept in `views/`, and sign-off holds them
  equal to a fresh build. Release 1.3's LEF is release 1.2's byte for byte;
  release 2.0's differs from it only at the notch, and release 2.1's from release
  2.0's only by the M8 obstructions over the mesh's via pads (integration notes).
  Release 2.2's LEF is release 2.1's byte for byte.
- The derivative `rxsec_s32`: the RTL with sixteen staging banks and its
  allocation rule, its bench, its release 1.0 signed off in signoff-s32-01 and
  at the release bars in signoff-s32-02, its release 1.1 in signoff-s32-05, its
  release 1.2 in signoff-s32-06,
  each with the own scripts, and its hand-off views, kept in `views/rxsec_s32/`
  and held equal to a fresh build. Release 1.0 rebuilds byte for byte from its
  own sources.
- The protocol models (`make model`) and the reference model's tests.

Open:

- The router's own check counts 154 markers where the register pins meet the
  notch edge, because it checks them against obstructions that its database
  lays over the notch. Sign-off's routing and DRC checks find none, and the
  smallest case (`make notch-case`, `runs/notch-pins.rst`) shows the cause;
  release 1.3's layout shows the same 154, and so do release 2.0's on the
  lowered edge (run r20-01) and the layouts of releases 2.1 and 2.2 and the
  derivative's releases 1.1 and 1.2 (runs r21-01, s32-08, r22-01, s32-09). The row `layout:router_notch` of
  `signoff/pending` holds it for the project's own layout check.
- The flow's port timing still differs from sign-off's by up to 13 ps on
  single paths (3 ps on average, on the pessimistic side), because sign-off
  picks its reference register per corner (run port-timing-01).
- Key copy writes of an install lengthen a CCMP-128 tail by a cycle each, up
  to 27 cycles. Holding them off while a lane finishes its last block was not
  done (M6.5). The tail monitor counts writes rather than the lane's stalls,
  and jobs with a late MIC have no bound.
- The receive stall bound of 24,000 cycles, in both designs, is derived, and
  no run reaches it (the longest measured is 15,904 cycles in `rxsec` and
  12,425 in `rxsec_s32`, run throughput-r13-03). No case puts the reorder
  stage's read-out on a stall's critical path, and none is sized for the
  derivative's staging (M6.2). The stop with one word free after a cycle
  without a write has no directed test (M6.3). The stall-cause check does not
  judge stalls with an output not ready or while an install may hold the
  parser.
- Register requests meet MPDUs at their allocation, and the interface gives
  the bounds at the ports; only `BAR` writes were raced in the bench (M6.8).
  After a core reset alone the source must restart the receive stream at a
  packet boundary, or a subframe inside a payload can come out as an MPDU
  (M6.9, integration notes).
- A captured frame that has not been released yet (its PN is above the
  counter) can still be sent again with another sequence number, which the
  MIC does not cover, and act on a window, as at the standard's receiver
  (design review, M3.1).
- A genuine MPDU fails the early replay check when a frame of its context and
  class was released outside its session first (session-start race,
  fragments, non-QoS data on TID 15), and then leaves a hole that only a hole
  timeout, a BAR write or a later MPDU beyond the window clears (M3.2). The
  integration notes give the host's rules that avoid it.
- The MLD rule rests on secondary sources, since the standard's text was not
  available, and no independent known-answer vectors were run (design review,
  M4.4). Address 4 of a four-address A-MSDU is kept as received (M4.5). One
  TID sent on several links outside a block-ack session can make a genuine
  MPDU with a lower PN fail as a replay (M4.12). The other review findings
  that stay open are listed in the design review.
- For `rxsec_s32`: the notch follows the L's proportions rather than the MAC
  memories' size in um (design review, M5.1); no capability field tells the
  two designs apart (M5.9); mutant survivors 11 (plaintext beats up to 6
  cycles later, which no promise bounds) and 20 (no port event moved),
  measured and argued in `runs/mutants-r13-01.rst`.
- The tests of releases 2.1 and 2.2: only the reorder stage's unit bench fills the
  request queue (the `requests` case queues at most three requests), no case has
  two sessions' moves fall due together, and the top-level cases cut only a
  24-byte CCMP and a 26-byte GCMP header (the front end's unit bench cuts all six
  header shapes). Several `requests` scenarios count on the parser allocating an
  MPDU within 100 idle cycles, which the interface does not bound. The two
  first-install scenarios read `STATUS` 600 cycles after the frame leaves, which
  counts on installs of 115 (CCMP-128) and 151 (GCMP-256) cycles, also unbounded
  by the interface, and the bench does not check that the first one's frame
  leaves while the install runs (a probe saw it leave 43 cycles before the end).
  The front end's unit bench reads the allocation cycle from the MPDU table, an
  internal interface. The bench judges "all in staging" 32 cycles after an MPDU's
  last receive beat, which does not rule out the parser waiting for room
  meanwhile.
- The SS timing models of releases 2.1 and 2.2 give `clk` a minimum period of
  740.697 ps, the period itself, because the model writer's search does not settle
  below the period on paths through the scan lockup latches (for release 2.1, a
  model of the same layout written for an 800 ps clock gave 766.3 ps and the
  block's own least period at SS was 698.5 ps); sign-off reads +33.4 ps of setup at
  740.7 ps on release 2.2 (integration notes, Changes in release 2.1). The port
  registers lie 21.8 ps (rxsec 2.2) and 29.2 ps (rxsec_s32 1.2) from the clock's
  mean against the limit of 37.0 ps, traced only to the register farthest out.
- The clock tree's insertion moves between layouts of the same settings: `clk`
  arrives at 314.6 ps on average at SS in release 2.2, 252.4 ps in release 2.1 and
  308.4 ps in release 2.0, so the chip's tree must follow each release (integration
  notes). The flow does not aim the tree at a fixed insertion.
- IR drop is fed at every M9 strap of the block's mesh, since no chip-level
  bump positions were given. The SRAM views are typical-only, derated.
- Mutant survivors of releases 2.1 and 2.2 (signoff-15, signoff-16): 19 (the second reorder SRAM's
  write enable) and 100 (bit 329 of the MPDU table), the survivors 19 and 101 of
  releases 1.3 and 2.0, measured or argued in `runs/mutants-r13-01.rst`; 18 (a
  clock gate's test enable) is caught only by the clock-gate bench. Their survivor
  92 (lane 1's GHASH input count at reset) is now proved equivalent.
- The third mutant draw of release 1.2 (`--seed 3`, `runs/signoff-08.rst`)
  left five survivors open, listed in the verification notes.

The block is one flat level, so flat timing across a hierarchy does not apply.

## Building and testing

The test command, which CI runs (`.ci/run`), is

    make ci

It runs the reference model's tests, the sign-off command on the lock, the
design description, the testbench, its mutants and coverage, the lane-level
tail tests and sweep, the bench runs in the four-state simulator, the unit
benches, the four-state reset check, `rxsec` at full size from synthesis
through GDS with its router, timing and layout checks, the early sign-off on
the placed design, the floorplan check, the equivalence check of the last
netlist against the RTL, the Vt mix, the scan shift through every chain, the
hand-off views with sign-off's check that they equal the kept ones, the LEF
check, the pin comparison with release 1.3's LEF and the corner check on their
bad inputs, the throughput runs, the notch case and the own checks on their bad
inputs, then the derivative's design description and bench in sign-off and the
synthesis of its release 1.0 from its own sources against the released netlist.
The rebuilds of releases 1.2, 1.3, 2.0 and 2.1 and of the derivative's release 1.0
layout are left to `make signoff`. The checks run in two
groups side by side on four threads each, function and layout, and each group's
output is printed whole when it ends. From an empty build folder with an empty
HOME it took 21 minutes on a clean checkout of d02991e (release 2.2) beside release
2.2's recorded run and the derivative's sign-off (passed), 21 minutes on a clean
checkout of ed7fd1b (release 2.1) beside the
derivative's layout and sign-off runs (passed), 32 minutes beside release 2.0's
recorded run (clean checkout of 516ac4b, passed), 29 minutes alone for release 1.3 (clean checkout of f395a79,
passed) and 37 beside release 1.3's release run, against 60 minutes for the same
checks one after the other beside the same run (clean checkout of 41d5bc3). The
aim is 30 minutes.

Other targets:

| Target | What it does |
|---|---| --- |
| `make final`, `make gds` | `rxsec` from synthesis to the final layout and its stream, in `build/flow` |
| `make place` (and `synth`, `floorplan`, `pdn`, `cts`, `route`) | the flow up to that stage, in `build/flow` |
| `make grt` | the flow up to global routing with its timing repair, saved before detailed routing |
| `make ... RELEASE=2.2` (or `2.1`, `2.0`, `1.3`, `1.2`, `1.1`, `1.0`) | that release from its own sources in `release/`: releases 1.3 to 2.2 from synthesis with their own settings, release 1.0 from synthesis and releases 1.1 and 1.2 each as its functional ECO on the one before, checked against each base's digests |
| `make check-release` | releases 1.2, 1.3, 2.0 and 2.1 rebuilt in `build/flow/release-1.2` to `release-2.1` and held to their digests (`check-release-1.2` and so on for one); with `VARIANT=s32`, the derivative's release 1.0 rebuilt from `release/rxsec_s32` in `build/s32/release-1.0`, its synthesis and layout held to its digests (`check-release-synth` for the synthesis alone) |
| `make ... VARIANT=s32` | the same targets for the derivative `rxsec_s32` (sixteen staging banks), from synthesis in `build/s32`, with `signoff/rxsec_s32.toml`; `early` runs sign-off's early checks on its placed design, and `handoff-views` copies its views into `views/rxsec_s32/` |
| `make signoff` | rebuilds everything to GDS beside the rebuilds of the earlier releases (`check-release`), builds the hand-off views, runs the whole sign-off and then the project's own scripts (`SIGNOFF_FLAGS=--release` applies the release bars in place of writing the record) |
| `make handoff`, `make handoff-check`, `make handoff-views` | the hand-off views with the LEF check, the pin comparison with release 1.3's LEF and the corner check; their check against a sign-off run and the bad inputs; the copy of the LEF and Liberty into `views/` |
| `make unit-picture` | the picture above |
| `make notch-case` | the router-marker case at the notch edge |
| `make model` | the two protocol models (outside CI; installs `rumur`) |
| `tests/run_bench.sh`, `tests/throughput/run.sh` | all bench runs in both simulators; throughput by MPDU length |

`build/` is meant to be a link to a folder outside the checkout. Every stage
reruns when the content of its inputs changes.

## Tools

The project needs the sign-off command `signoff`, which judges every check of
the block, together with the synthesis, place-and-route, simulation and
equivalence tools listed with their versions in [tools/README.rst](tools/README.rst),
and the open tools Verilator, Python 3 with pytest, the `cryptography`
package and KLayout's module (`tests/requirements.txt`; the corner check reads
the GDS with it), OpenROAD (timing of the wrapper check and pictures), KLayout
(GDS) and rumur (protocol models).

## Documents

| Document | Contents |
|---|---| --- |
| [doc/specification.rst](doc/specification.rst) | the plan: units, their interfaces, the lane schedule, throughput, reorder and replay, key install, resets |
| [doc/interface.rst](doc/interface.rst) | ports, streams, descriptor, registers and resets, as seen from outside |
| [doc/floorplan.rst](doc/floorplan.rst) | outline, macro and pin placement, power grid and clock structure |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration: views, clock arrivals, port budgets, resets, scan, power, receive FIFOs, throughput |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the tests that cover them |
| [doc/models.rst](doc/models.rst) | the protocol models and what they found |
| [doc/verification.rst](doc/verification.rst) | reference model, testbench, test plan and mutant check |
| [runs/](runs/) | the table of runs and a record of each run that decided something |
