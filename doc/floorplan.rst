Hinnoya-RXSEC floorplan and clocking
====================================

``rxsec`` is an L-shaped macro: a 1.5:1 rectangle less its top-right corner, 40% of the
width by 45% of the height, which belongs to the MAC controller's local memories. Data
enters on the left, lands in the staging buffer in the bottom arm, is decrypted by the two
lanes in the upper arm, each beside its key SRAM, and leaves on the bottom edge. The
register port comes in on the notch edge. The scripts in ``flow/`` build all of this by
query, and ``scripts/check_floorplan.tcl`` holds each placed design to it.

Outline
-------

The core is sized for 64% utilization at the floorplan: standard cells with their scan
flops and taps, plus the SRAMs, over the L-shaped core. The SRAM area follows from the
LEF sizes, and the cell area from the floorplan of the two-lane netlist (run route-03).

=============================================  ============
Item                                           Area (um2)
=============================================  ============
9 x ``fakeram_256x64`` (16.72 x 42 um)         6,320
4 x ``fakeram_256x128`` (16.72 x 84 um)        5,618
Standard cells with scan flops and taps        11,039
Core at 64%                                    35,902
=============================================  ============

With a die height H and a core margin of 2.16 um on every edge, the core's notch is
0.6 H wide and 0.45 H high, so the L-shaped core has the area
(1.5 H - 4.32)(H - 4.32) - 0.27 H\ :sup:`2`, which gives H = 175.2 um. The core's height is
a multiple of 2.16 um (eight rows, and 45 M4 tracks), so that an SRAM standing on a core
edge has its pins on track. On that lattice 174.96 um gives 64.0%, and the heights on
either side 65.9% (172.80 um) and 62.6% (177.12 um), so the die is 174.96 um high and
262.44 um wide. Up to release 1.3 the notch's inner corner was snapped to the nearest
point of the same lattice, which made it 44.4% of the height (77.76 um), so the block
took a strip of 0.97 um of the corner that belongs to the MAC controller's memories.
From release 2.0 each edge of the notch goes to the first lattice point that leaves the
notch at least its share (the architecture's rule: a lattice rounds the notch outward).
The vertical edge lies on the site grid at exactly 40% (104.976 um). For the horizontal
edge three lattices were weighed:

===========================  ==============  ============  ==========================
Lattice of the notch's       Notch height    Share of the  Core lost against release
horizontal edge                              height        1.3 (um2)
===========================  ==============  ============  ==========================
Eight rows (2.16 um)         79.92 um        45.68%        226.8
Two rows (0.54 um), taken    78.84 um        45.06%        113.4
One row (0.27 um)            78.84 um        45.06%        113.4
===========================  ==============  ============  ==========================

The eight-row lattice exists so that an SRAM standing on a core edge has its pins on
M4 tracks; no SRAM stands on the notch's horizontal edge (lane 1's key SRAM stands
against the vertical edge, which does not move), so that reason does not apply here.
Any whole number of rows keeps the rows under the edge whole, and an even number keeps
the M1 and M2 rails of the top row under the edge the same supply as before, so the
two-row lattice is taken; on the one-row lattice the first point past 45% is the same
78.84 um. The register-port pins on that edge move down with it (Pins below).

=====================  ==========================================
Figure                 Value
=====================  ==========================================
Die                    262.44 x 174.96 um (45,916.5 um2)
Notch                  104.976 x 78.84 um, from (157.464, 96.12),
                       40.00% x 45.06% (release 1.3: 77.76 um
                       high, from (157.464, 97.20))
Core (L)               35,769 um2 (release 1.3: 35,883)
Utilization            64.8% at the floorplan, 67.3% finished
                       (release 2.0, r20-01)
=====================  ==========================================

Rows, cells, the power grid and wires stay out of the notch. The die area is the L
polygon itself, so no row is made there and the grid's shapes are clipped to it.

SRAMs
-----

A ``fakeram`` has all its pins on one vertical edge, on M4, so every SRAM stands upright:
R0 puts the pins on the left edge and MY on the right. Each one faces its logic, and those
on the core edge stand flush with it. The flow finds them by master and instance name, and
stops if it finds other than two key SRAMs (``LANES`` = 2).

================================  ===========================================  ===========
SRAMs                             Place                                        Orientation
================================  ===========================================  ===========
Staging banks 0 to 7              four columns of two in the bottom arm,       even MY,
(``u_staging`` ... ``bank``)      over the drain                               odd R0
Lane 0 key                        top-left corner, over the ingress            MY
Lane 1 key                        top edge, against the notch's vertical edge  R0
PN counters (``u_replay``)        bottom edge, right of the register block     R0
Reorder (``u_reorder``)           bottom edge, the second on the right edge    MY, R0
================================  ===========================================  ===========

Banks 2k and 2k+1 hold the two words of a 16-byte block, so they face each other across a
13 um channel that holds their arbiters, input and output registers and hold buffers. Each
channel opens upward into the lanes and downward into the drain. The two tiers of banks
stand 0.96 um apart, because abutting banks put the top pin of one and the bottom pin of
the other too close on M4 (six markers in run route-01). The two reorder SRAMs face each
other across an 11 um channel at the right end of the bottom arm, and the PN SRAM stands
back to back with the first of them, facing the register block.

With two lanes both sit in the upper arm, straight over the staging banks. Every lane
reads all eight banks, so the shortest staging bus crosses the top of the staging region,
which is 93 um wide and holds two lanes side by side. A lane under the notch, where the
plan put lanes 2 and 3, would take its 64-bit read and write buses past the PN and
reorder SRAMs, some 80 um further, and that bus was the worst path of the four-lane
placement (run place-09). The upper arm is 78 um high, less than a key SRAM, so the key
SRAMs cannot stand over staging. Lane 0's stands in the top-left corner over the ingress,
and lane 1's in the inner corner against the notch edge, and the two face each other
across the lanes. The register block and the key schedule then take the bottom arm under
the notch, between staging and the PN SRAM, with the register pins on the notch's
horizontal edge above them. That puts the key bus to lane 1's SRAM next to it, and the bus
to lane 0's SRAM along the upper arm, registered at both ends. The reorder and replay
logic and the descriptor pins have the rest of the bottom arm to the right, and no bus
passes the inner corner.

Guides
------

Each round key goes from its SRAM straight into the round's last XOR, so a lane must sit on
the pin side of its key SRAM. Without guides the placer kept all lanes by the staging
buffer, and a key SRAM's round key crossed the die (run place-01). Each lane's cells are
therefore held in a guide beside its SRAM, over the upper arm's full height, and the
register block and key schedule in one under the notch between staging and the PN SRAM,
right under the register pins. Each guide gives its cells 60% of the rows. The space
between the two lane guides, 42 um wide, stays free for the ingress and drain logic that
does not fit beside staging. Synthesis keeps each cell's unit in its name for this.
Guides are closed to other cells, so before each legalization a cell that repair put
inside a guide joins it, and one that repair put outside its guide leaves it.

Pins
----

=================================================  ====================  ======
Ports                                              Edge                  Layer
=================================================  ====================  ======
``rx_*``, ``clk``, ``rst_n``, ``reg_clk``,         left, below lane 0's  M4
``reg_rst_n``, ``scan_en``, scan ports 0 to 7      SRAM
``pt_*``, ``desc_*``, scan ports 8 to 15           bottom, not under an  M5
                                                   SRAM on that edge
``reg_*`` (but the clock and reset)                notch, horizontal     M5
                                                   edge
=================================================  ====================  ======

Lane 1's key SRAM covers the notch's vertical edge, so the register pins stand on its
horizontal edge, 0.48 um apart from 2.4 um right of the inner corner, over the register
block. ``scan_in[k]`` and ``scan_out[k]`` sit side by side, and each chain takes the pair
nearest its ends. Every port that switches has a buffer of its own next to it, which repair
keeps.

The router counts the notch as an obstruction, so it reports two markers at each register
pin, an end-of-line spacing and a short against the notch edge, 154 in all. Sign-off's
routing check reads the same layout and finds none there (run route-01), so they stand in
``signoff/pending`` as a row of the layout check's own.

Power grid
----------

=====  ===============================  ====================================
Layer  Shapes                           Connection
=====  ===============================  ====================================
M1/M2  rails, 0.018 um                  to M5 by via stacks
M5     straps, 0.12 um, 5.4 um pitch    to the SRAMs' M4 pins, and to M6
M6     straps, 0.288 um, 5.4 um pitch   to M9 through M7 and M8
M8     mesh, 1.6 um, 21.6 um pitch      to M9
M9     mesh, 1.6 um, 21.6 um pitch      block supply pins
=====  ===============================  ====================================

The M5 and M6 straps run over cells and SRAMs alike. M7 carries no straps, only the via
stacks, so it stays a signal layer. A stack from M5 to M8 was tried first and made no
vias, because an M6 pad on a 1.6 um crossing would short the opposite net's M6 straps.
The stacks therefore start at M6, under the M9 straps, and each lands on an M8 pad of
0.394 by 0.272 um, one every 10.8 um along its strap. The pads are not part of the
supply pins, so the LEF gives each one as an M8 obstruction. The V6 cuts stand at 0.34 by
0.08 um and the V8 cuts at 0.114 um, wider than the LEF asks, because the kit's deck wants
45 nm between V6 cuts. A stack is two columns of cuts wide, because under the 1.6 um
mesh strap four columns made M7 pads of 1.39 um, where the deck allows 640 nm (run
signoff-01).

Routing
-------

Signals use M2 to M7 (clocks M4 to M7). M8 and M9 carry only the mesh. Global routing must
end without overflow. Its timing decides whether detailed routing starts: setup worse than
-30 ps or hold worse than -5 ps stops the run there, since detailed routing does not mend
either. Repair on the global routes aims at 15 ps of setup slack, because extraction read
setup about 10 ps worse than the global-route estimate (run route-02). An ECO stage then
repairs what extraction still finds and routes the touched nets again. The kit's LEF has
no antenna rules, so the antenna check after routing only confirms that none apply.

Clocks
------

===========  ======  ==========  ==========  ==========================================
Clock        Port    func        shift       Sinks
===========  ======  ==========  ==========  ==========================================
``clk``      left    740.7 ps    10 ns       the core, 13 SRAMs, clock gates on lanes
                                             and staging banks
``reg_clk``  left    5 ns        10 ns       register side of the register port
===========  ======  ==========  ==========  ==========================================

The two clocks are asynchronous in functional mode, and the crossings between them are
bounded by one core period (``set_max_delay -ignore_clock_latency``, no hold check). In
shift both come from the tester in phase, and the chains cross between them only through
lockup latches. Port budgets count from the mean clock arrival at the registers, so the
flow reads the SDC again once the trees are built.

Both trees are built of LVT buffers (BUFx4, BUFx8 and BUFx12f, with a BUFx16f root), which
keep the insertion delay and with it the derated part of the tree short. Clusters hold
up to 20 registers within 25 um, the slew aim is 45 ps at the slow corner, well inside
sign-off's 60 ps at typical, and skew is bounded at 25 ps. Gated branches are balanced
against the free ones and no clock gate is copied. Clock wires are estimated on M5, whose
resistance is a third of the platform's mean.

The tree builder would put every SRAM on a macro tree of its own, clocked well apart from
the registers that feed its inputs, and each such input then needs hold buffers for the
difference. So the SRAM clock pins leave the clock net while the tree is built, and each
joins it afterwards one level above the leaf buffer nearest to it, under the same clock
gate that it had. An SRAM gets a BUFx8 of its own beside its clock pin, which stands in for
the leaf buffer and drives the pin's 25 fF with a sharp edge. A staging bank has a clock
gate of its own, so its gate takes that place, as the stronger ``ICGx5``. The SRAMs are
then clocked with the registers around them, and hold repair put about 2,900 buffers into
the design, against the plan's allowance of five for each of the 1,500 SRAM inputs.

=========================  =================  =================
Figure (route-03)          ``clk``            ``reg_clk``
=========================  =================  =================
Sinks                      13,540             94
Buffers                    938 and 11 SRAM    12
                           buffers
Latency at SS (ps)         334 to 393         197 to 209
Skew of the tree (ps)      59                 11
=========================  =================  =================

Scan
----

Every flop is swapped to the scan flop of the same size and Vt after the floorplan
(DFFHQN to SDFH, DFFLQN to SDFL), with SE on ``scan_en``. After a first global placement
the flops are ordered along a Hilbert curve over the die and cut into 16 chains whose
lengths differ by at most one. The ``reg_clk`` flops enter the order as one run, so a chain
changes domain twice, each time through a ``DLLx1`` lockup latch clocked by the launching
flop's clock. A synchronizer's first stage is always followed by its own second stage, so
no chain ends on it. ``scan_en`` gets a buffer tree in placement.

==================  ===========================================
Figure (route-03)   Value
==================  ===========================================
Scan flops          13,632
Chains              16, of 852 flops
Lockup latches      2
Synchronizers       7 (two stages each)
==================  ===========================================

Results
-------

These come from run route-04, the layout that sign-off judged, at SS and FF with 5%
OCV on extracted parasitics. SRAM delays rest on their typical-only Liberty, derated by
10%. The flow rebuilt from the present scripts writes the same DEF and netlist, byte for byte.

====================  ====================  ===================
Figure                Target                route-04
====================  ====================  ===================
Setup WNS at SS       0 or better           +29.9 ps
Hold WNS at FF        0 or better           +8.5 ps
Hold WNS at SS        0 or better           +29.7 ps
Cells placed                                78,126
Standard-cell area                          11,898 um2
Utilization           64% at floorplan      64.0%, 66.4% final
Vt mix                RVT at least 35%,     75.8% RVT, 24.2% LVT,
                      SLVT at most 35%      no SLVT
Global route                                no overflow
Router markers                              154, all against the notch
Scan flops                                  13,636 in 16 chains of
                                            852 or 853
====================  ====================  ===================

Release 1.1's layout is route-04's with the functional ECO of run eco-01, which added
128 cells beside the reorder stage and the PN SRAM and moved none. In the flow's timing
it reads +16.0 ps of setup at SS and +8.5 ps of hold at FF, with 78,254 cells and 66.5%
final utilization (run eco-01).

Release 1.3
-----------

Release 1.3 is laid out from synthesis, where releases 1.1 and 1.2 were ECOs on release
1.0's routed layout. It keeps release 1.2's outline, pins, pin order and layers, so that
chip integration keeps its LEF. ``flow/rxsec/`` holds its settings, which add to
``flow/settings.tcl``, and its floorplan, which is release 1.0's with the pins read from
release 1.2's LEF (kept in ``release/1.2/rxsec.lef``): every signal pin is placed with
the layer and shape that the LEF gives it, and the script stops if a pin or the outline
differs. The LEF that ``make handoff`` writes from the new layout is release 1.2's byte
for byte. Releases 1.0 to 1.2 are still built with ``flow/floorplan.tcl`` and the base
settings (``make ... RELEASE=1.2``).

The netlist has grown since release 1.0's floorplan was drawn. It has 13,885
registers, 249 more: the 243 of the MLD addresses, release 1.1's five early-check
registers and the early start's registered room check. With the 64-word start window,
cells with scan flops and taps take 11,234 um2 against 11,039 um2, so the same core
starts at 64.6% rather than 64.0% (runs r13-04 and r13-05), within the floorplan check's
one point around 64%.

Seven layouts judged the floorplan at placement and global route, then through routing
(``runs/r13-layout.rst``). The changes and their reasons:

* The PN SRAM is clocked one tree level higher than the other SRAMs. Its read data feed
  the early replay check's 48-bit compare, the worst path of the first layout at
  +0.6 ps, with the SRAM clocked about 24 ps after the compare's register. Its inputs
  had 40 ps of setup slack to give. Setup went from +0.6 to +33.0 ps (runs r13-01 and
  r13-02).
* Repair on the global routes aims at 30 ps, not 15. With the 64-word start window the
  worst paths after routing were ordinary drain, parser and scanner logic left near the
  old aim (+27.2 ps, run r13-04). The new aim gave +36.3 ps at global route and +38.2 ps
  routed, for 0.3% more cell area (run r13-05). The ECO on the routed design repairs to
  35 ps when extraction reads less.
* Every guide is removed before the clock tree, once placement has put its cells in
  place. The lane guides fill the upper arm's height and the register guide the rows
  under the notch edge, so the tree could put their registers' leaf buffers only in
  the free rows between the guides. In r13-05 eight leaves stood within 3 um in a short
  row piece under lane 1's guide, and sign-off read 3.52% of static drop on VSS there
  (run signoff-10). With the lane guides removed the leaves gathered by lane 1's key
  SRAM (3.56%, run r13-06), and with all three removed the drop was 1.89% (run r13-07).
  The derivative needed the same for its register guide, there for the clock slew.
  Removing the register guide alone had taken setup from +33.0 to +23.5 ps in run
  r13-03, before the aim at global route was raised; with all three removed r13-07
  keeps +35.8 ps.
* The ingress column keeps its 37.8 um. The derivative narrowed its own to give the PN
  SRAM a wider channel in a bottom arm crowded by sixteen banks. Here the channel from
  staging to the PN SRAM is 66.6 um, the receive port paths had +41 ps (run r13-02),
  and global routing found free tracks on every edge.

Global routing of r13-07, the layout of release 1.3, had 373 edges over the capacity
less its 25% adjustment, all with free tracks, and detailed routing left only the 154
markers at the register pins on the notch edge. The flow read +35.8 ps of setup at SS
and +10.4 ps of hold at FF, with 81,375 cells, 67.4% final utilization and 68.6% RVT.
Its worst setup paths are the receive port paths into the scanner's input buffer and
the scanner's own queue logic. Sign-off's figures of the recorded run are in the
README.

Release 2.0
-----------

Release 2.0 is release 1.3's RTL on the outline above, with the notch at 45.06% of the
height. ``flow/rxsec/`` holds its settings and the floorplan script, which release 1.3
still builds with its own settings (``release/1.3/settings.tcl``, ``make ...
RELEASE=1.3``). The floorplan was revisited only where the notch's horizontal edge
moved (run r20-01, ``runs/r20-layout.rst``):

* SRAMs: none stands on that edge. Lane 1's key SRAM stands against the vertical edge,
  which keeps its place, and the staging banks, PN SRAM and reorder SRAMs are below the
  edge by more than their halo. All 13 keep release 1.3's places and orientations.
* Rows under the edge: the core's notch corner moves from 95.04 to 93.96 um, four rows
  lower, across the right arm's 105 um. The register guide, which the script
  hangs from that corner, ends 1.08 um lower; it is still removed before the tree.
* Register-port pins: the 77 pins of ``reg_req``, ``reg_we``, ``reg_addr``,
  ``reg_wdata``, ``reg_ack`` and ``reg_rdata`` take release 1.3's LEF shapes moved down
  with the edge, the same x and layer, so their order along the edge is kept. The script
  stops if the LEF's notch-edge pins do not all end at one height or any placed pin
  differs from its expected rectangle.
* Grid: the straps follow the core, so the ten M9 straps under the notch now end at
  95.12 um, and no strap reaches the corner. Static drop in sign-off: 1.81% on VDD,
  1.75% on VSS (run so-r20-01; release 1.3: 1.89%).

The core loses 113.4 um2 and starts at 64.8% (release 1.3: 64.6%), within the floorplan
check's point around 64%. It cost nothing measurable: global routing of r20-01 had 250
edges over the adjusted capacity after repair, against 360 for release 1.3 rebuilt, all
with free tracks, and the flow read +35.8 ps at SS in both.

The flow now reads the SDC behind the tree only once the wires are estimated or
extracted, as sign-off does (run port-timing-01): the port budgets count from the same
register in both, the pre-route hold repair no longer pads the receive data, and
sign-off's setup at SS rose from +22.8 ps to +38.8 ps, past release 1.0's +29.4 ps. The
worst setup paths are now the scanner's queue logic (``u_scanner.open_words`` into
``u_scanner.queue`` and ``u_scanner.skid``), the worst hold paths the hold repair's
10 ps aim on the scan inputs of the replay and drain registers.

Detailed routing leaves the same 154 markers, now at the lowered edge (y 96.12 um).

Derivative rxsec_s32
--------------------

``rxsec_s32`` wraps ``rxsec`` (as ``u_rxsec``) with sixteen staging banks instead of
eight, so it holds 21 SRAMs. Ports, clocks, modes, constraints and targets are those of
``rxsec``, and so is the L. It is laid out from synthesis with the same stages, and only
its settings and floorplan are its own (``make ... VARIANT=s32``).

Outline
~~~~~~~

The core is sized as for ``rxsec``, for 64% at the floorplan, with the cell area taken from
the floorplan of the derivative's netlist.

=============================================  ============
Item                                           Area (um2)
=============================================  ============
17 x ``fakeram_256x64`` (16.72 x 42 um)        11,938
4 x ``fakeram_256x128`` (16.72 x 84 um)        5,618
Standard cells with scan flops and taps        11,711
Core at 64%                                    45,730
=============================================  ============

The same L-shaped core area, (1.5 H - 4.32)(H - 4.32) - 0.27 H\ :sup:`2`, gives
H = 197.2 um. On the 2.16 um lattice 196.56 um gives 64.5%, and the heights on either side
65.7% (194.40 um) and 62.9% (198.72 um), so the die is 196.56 um high.

=====================  ==========================================
Figure                 Value
=====================  ==========================================
Die                    294.84 x 196.56 um
Notch                  117.94 x 88.56 um, from (176.90, 108.00)
Core (L)               45,405 um2
Upper arm              88.56 um high in the core
Utilization            64.5% at the floorplan, 66.2% placed
=====================  ==========================================

SRAMs
~~~~~

The upper arm is now 4.6 um taller than a key SRAM, so both key SRAMs stand on its top
edge, each facing its lane. The flow finds the SRAMs by master and instance name under
``u_rxsec.`` and stops unless it finds 16 staging banks, one PN SRAM, two reorder SRAMs
and two key SRAMs.

================================  ===========================================  ===========
SRAMs                             Place                                        Orientation
================================  ===========================================  ===========
Staging banks 0 to 15             eight columns of two in the bottom arm,      even MY,
(``u_staging`` ... ``bank``)      over the drain, from x = 13.0 to 198.6 um    odd R0
Lane 0 key                        top-left corner                              MY
Lane 1 key                        top edge, against the register block         R0
PN counters (``u_replay``)        bottom edge, back to back with the first     R0
                                  reorder SRAM
Reorder (``u_reorder``)           bottom edge, right end                       MY, R0
================================  ===========================================  ===========

Bank b stands in column 2 (b / 4) + b mod 2 and tier (b / 2) mod 2, which is the ``rxsec``
rule carried on to eight columns. Banks 2k and 2k+1 face each other across a 13 um channel,
and the pairs stand back to back. The channels, the drain strip and the tier gap are the
same as in ``rxsec``. The reorder SRAMs and the PN SRAM keep their places at the right end
of the bottom arm. The ingress column left of the banks is 10.8 um wide, against 37.8 um
in ``rxsec``, because the placer puts the scanner and parser in the upper arm beside the
receive pins and left the wider column 82% empty. The banks then leave a 33.2 um channel
for the PN SRAM's pins, where a 37.8 um column left 6.2 um, and only the last column
stands under the notch (run s32-03).

Upper arm and guides
~~~~~~~~~~~~~~~~~~~~

===============  ====================  ========================================
Guide            Place (x, um)         Size
===============  ====================  ========================================
``lane_0``       19.9 to 54.7          34.8 x 88.6 um at 60%
``lane_1``       93.5 to 128.3         34.8 x 88.6 um at 60%
``registers``    147.1 to 174.7        27.6 x 88.6 um at 60%
===============  ====================  ========================================

Every guide spans the upper arm's full height. Lane 0's guide stands right of its key
SRAM. The register block and key schedule take the right end of the arm against the
notch's vertical edge, and lane 1's key SRAM stands left of them with its pins toward lane
1's guide. The 38.8 um between the lane guides stay free for ingress, drain and staging
logic. The placer puts 1,490 um2 of cells there (43% of the space), most of them the
parser's and the scanner's, and leaves the ingress column at 18%. The key bus to lane 0's
SRAM runs the length of the arm and is registered at both ends in the RTL.

Run s32-01 stood lane 1's key SRAM left of its guide (MY), like lane 0's. That put an 84 um
SRAM across the arm between the two lanes. Over an SRAM only M6 runs horizontally, and the
job and key buses that both lanes share were 1,006 of the 1,687 nets that had to cross it.
Global routing stopped with overflow in a band through both arms at the SRAM's x (up to
148% of the capacity), because the router sent what did not fit over the SRAM through the
staging banks below it (run s32-01). With the SRAM turned to R0 against the register block, no SRAM
stands between the lanes, and 261 nets cross it, about a hundred of them the key bus to
both lanes and most of the rest between the register block and the parser.

Pins
~~~~

=================================================  ====================  ======
Ports                                              Edge                  Layer
=================================================  ====================  ======
``rx_*``, ``clk``, ``rst_n``, ``reg_clk``,         left, below lane 0's  M4
``reg_rst_n``, ``scan_en``, scan ports 0 to 7      SRAM
``pt_*``, ``desc_*``, scan ports 8 to 15           bottom, not under an  M5
                                                   SRAM on that edge
``reg_*`` (but the clock and reset)                notch, vertical edge  M4
=================================================  ====================  ======

The register port stands on the notch's vertical edge beside the register block, on
horizontal M4 tracks 0.48 um apart. Its 77 pins span 36.5 um centred on the upper arm,
from y = 134.0 um, so they keep away from the inner corner where the staging buses turn
into the arm.

Release 1.0 placed these pins itself, the left and bottom ones with the pin placer in
their regions. With release 1.1's netlist the placer put 330 of them elsewhere and
reordered 297 (run s32-07), so from release 1.1 the floorplan takes every signal pin's
layer and shape from release 1.0's LEF (``release/rxsec_s32/rxsec_s32.lef``), as
``rxsec``'s takes release 1.3's, and ``make handoff`` compares the two LEFs pin by pin.

Staging buses
~~~~~~~~~~~~~

Each lane reads all sixteen banks through a 16:1 return mux and writes to every bank, and
the drain reads them through a third mux. With twice the banks over a staging region
185.6 um wide, these buses were the main risk of the derivative. At global route they show
as congestion at the pin edges of the banks nearest the lanes and in the free space
between the lane guides, all over the adjusted capacity but with free tracks. The inner
corner of the notch is not crowded. The figures below are from s32-02, with the wider
ingress column.

====================================  ====================
Path class at global route (SS)       Worst slack (ps)
====================================  ====================
Bank registers to lane 0, lane 1      +51.0, +49.5
Lane 0, lane 1 to staging             +109.6, +174.9
Parser to bank SRAM inputs            +18.6 (bank 11)
Staging to drain                      +87.5
Key bus to lane 0's, lane 1's SRAM    +46.6, +93.5
====================================  ====================

Results
~~~~~~~

========================  ================================  ===============================
Figure                    s32-01, lane 1's key SRAM left    s32-02, as built (R0, against
                          of its guide                      the register block)
========================  ================================  ===============================
Cells placed              82,754                            82,060
Setup WNS, placed         +19.4 ps                          +17.2 ps
Setup WNS after the tree  +8.9 ps                           +4.3 ps
Global route              overflow, 12,238 gcell edges      no overflow, 1,225 gcell edges
                          over, up to 148%                  over the adjusted capacity
Global route setup, hold                                    +19.2 ps, +10.2 ps
========================  ================================  ===============================

Synthesis gives 73,022 cells with 14,491 registers, and the scan chains are 16 of 905 or
906 flops with two lockup latches. With the narrow ingress column (s32-03) global routing
had 828 gcell edges over the adjusted capacity instead of 1,225, and the final layout has
84,668 cells at 67.0%, setup +21.7 ps at SS and hold +10.2 ps at FF in the flow's own
timing, against +26.0 and +3.6 ps with the wider column (s32-04). The register pins on the
notch's vertical edge draw the same 154 router markers as ``rxsec``'s on its horizontal
edge (pending ``layout:router_notch``).

The register guide fills the upper arm's height between lane 1's key SRAM and the notch
edge, and a guide is closed to the tree's buffers, which the legalizer then put below it.
Leaves of 70 to 80 um gave 69 ps of clock-pin slew at TT in sign-off, against its 60. The
clock tree stage therefore removes that guide once placement has put its cells (run
s32-05), and the signed-off layout has 32.0 ps (run signoff-s32-01). The lane guides keep
free space beside them and stay.
