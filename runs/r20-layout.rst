r20-01: rxsec 2.0 laid out on the outline with the notch at 45% of the height
============================================================================

Run r20-01 lays out release 1.3's RTL (``make gds`` in a build folder of its own, four
threads, from the tree of commit 4a03999 with ``flow/rxsec/settings.tcl`` as committed
next) on the new outline. Synthesis gave release 1.3's netlist: the release 1.3 rebuild
of the same session (run port-timing-01) and r20-01 synthesize the same RTL with the
same script and settings of synthesis, and both final netlists come from it. The
settings differ from release 1.3's in three places:

* ``notch_at_least`` and ``notch_lattice``: the notch's horizontal edge goes to the first
  two-row lattice point at or past 45% of the height, 78.84 um (45.06%) from 77.76 um.
  The vertical edge stays at 40.00% (104.976 um).
* ``frozen_pin_lef`` is release 1.3's LEF and ``notch_pins_follow_edge`` moves its 77
  notch-edge pins 1.08 um down with the edge; every other pin keeps its shape.
* ``constraints_after_parasitics``: the stages behind the tree read the SDC once their
  wires are estimated or extracted (run port-timing-01).

The floorplan is otherwise release 1.3's: the same SRAM places and orientations (none
touches the notch's horizontal edge; lane 1's key SRAM stands against its vertical
edge, which is unchanged), the same guides, which follow the core's notch corner, and
the same grid script, whose straps follow the core. The core loses 1.08 by 104.976 um
(113.4 um2): 35,769 um2 on the L against 35,883, and the floorplan starts at 64.8%
(cells with scan flops and taps 11,234 um2, SRAMs 11,938 um2) against 64.6%.

What moved at the notch edge: the register block's guide now ends 1.08 um lower, and
the ten M9 straps under the notch end at 95.12 um instead of 96.2 um (hand-off LEF).
The placement picture and the congestion reports show nothing new there: the rows
under the edge hold the register block as before.

=====================================  ==============  ==============
Figure (flow, slow corner for setup)   Release 1.3     r20-01
                                       (rebuilt)
=====================================  ==============  ==============
Notch                                  104.976 x       104.976 x
                                       77.76 um        78.84 um
Starting utilization on the L          64.6%           64.8%
Setup after placement (ps)             +15.6           -11.0
Setup after the tree, before repair    -10.8           -43.7
Hold after the tree, before repair     -36.4           -29.3
Hold buffers at the tree               613             541
Setup after the tree (ps)              +5.0            +17.4
Setup at global route (ps)             +33.1           +35.4
Global-route edges over the adjusted   360             250
capacity, after repair
Setup routed, extracted, before ECO    +32.2           +35.8
Hold before ECO at FF (ps)             +9.9            -0.7
Setup final (ps)                       +35.8           +35.8
Hold final at FF (ps)                  +10.4           +10.4
Cells placed                           81,375          80,344
Cell area (um2)                        12,233          12,147
RVT / LVT                              68.6 / 31.4     72.8 / 27.2
Router markers                         154             154
=====================================  ==============  ==============

The setup after placement is a single path (``u_parser.allocated`` to
``u_parser.fits``, -11.0 ps; the next is +18.5 ps), which the tree's repair closed.
Global routing ended with free tracks on every edge (the edges counted exceed only the
capacity less its 25% adjustment). The flow's figures after the tree are not
comparable one to one: from r20-01 on they count the port budgets from the register
that sign-off counts from, so the port paths read about 13 ps worse in setup and
better in hold than release 1.3's flow read them.

Detailed routing left 154 markers, 77 end-of-line and 77 shorts on M5, one pair at
each register pin on the lowered notch edge (y 96.12 um) against the notch's
obstruction, the same as at release 1.3's edge; the row ``layout:router_notch`` stays.

Sign-off on r20-01
------------------

``signoff run signoff/rxsec.toml --only timing`` (run so-r20-01) and ``--only layout``
(run so-r20-01-layout), each with its own ``--out``, on the build folder of r20-01:

=====================================  ==============  ==============
Figure (sign-off)                      Release 1.3     r20-01
                                       (signoff-11)
=====================================  ==============  ==============
Setup at SS (ps)                       +22.8           +38.8
Hold at FF / SS (ps)                   +10.0 / +30.2   +10.0 / +30.9
Port registers from the mean, SS (ps)  11.2            11.5
Clock-pin slew at TT (ps)              31.6            31.8
Static drop, VDD / VSS                 1.89% (worst)   1.81% / 1.75%
Power in the workload at TT (mW)       97.5            97.5
=====================================  ==============  ==============

Sign-off's worst setup paths of r20-01 are the scanner's own queue logic
(``u_scanner.open_words`` into ``u_scanner.queue`` and ``u_scanner.skid``, +38.8 to
+42.7 ps), its worst hold paths the replay check's descriptor registers into the reorder
stage and the drain's output registers (+10.0 to +10.7 ps at FF, the hold repair's
10 ps aim). The receive data paths, the worst of release 1.3, are not among them; their
worst hold is +19.2 ps at FF.

``--only frozen`` against the release 1.3 rebuild: ports 0 changes, pin order 0
changes with three pins excepted (signoff/rxsec.toml gives the reason).
