port-timing-01: the flow's port timing against sign-off's
=========================================================

Release 1.3's record (signoff-11) read +22.8 ps of setup at SS on the receive data into
the scanner's input buffer, where the flow's final timing of the same layout read
+35.8 ps, and its pre-route hold repair had put up to seven hold buffers on a receive
data trunk, while sign-off read at least +48.2 ps of hold at FF on every receive data
path. This run finds the cause
and measures the fix.

What was run
------------

* Release 1.3 rebuilt from the tree of commit d1fbf99 (``make gds`` in a build folder of
  its own, four threads): final DEF and netlist byte for byte release 1.3's digests
  (0070f671..., ed6e385f...).
* Sign-off's timing on it: ``signoff run signoff/rxsec.toml --only timing`` with its own
  ``--out`` (run so-r13, 33 minutes): setup +22.8 ps at SS, hold +10.0 ps at FF, the
  same as signoff-11.
* ``scripts/port_timing_compare.tcl`` on the same final database and the flow's own
  extraction: for every endpoint whose worst path in sign-off's timing facts starts at
  a stream input port (``rx_*``, ``pt_tready``, ``desc_ready``), the flow's slack on the
  path from that port to that endpoint, setup at the slow corner and hold at the fast
  one. Once with the SDC read before the parasitics, as the flow's stages read it, and
  once after them.
* The same on the first layout of release 2.0 (r20-01, flow with the fix) against
  sign-off's timing of r20-01 (run so-r20-01, ``--only timing``).
* ``scripts/port_hold_buffers.py``: hold buffers reached from the 80 stream input
  ports through buffers alone, in each final netlist.

Cause
-----

The SDC counts every port budget from the register whose clock arrival is nearest the
clock's mean (``at_mean_arrival``), and picks that register when it is read. Every
stage behind the tree read the SDC right after the database, before any parasitics,
so it picked by the cells' delays alone. On release 1.3's final layout that pick was
``u_parser.info[1976]``, whose late arrival at SS is 325.1 ps; read after the
extracted parasitics the pick is ``g_lane[0].u_lane.u_round.inverted[70]`` at 338.4 ps,
and sign-off, which reads the SPEF before the SDC and times one corner a session,
counts from ``u_parser.job[291]`` (mean 314.0 ps at SS). The flow's inputs therefore
arrived about 13 ps early: setup read better and hold worse by that much at every port
path, and at the tree, where the pick is made on placement wires, the hold repair
padded the receive data. Sign-off and the hand-off sessions already read the
parasitics first. The constraints were not the cause: the budgets, the reference
register rule and the zero minimum input delay are the specification's.

Fix
---

``constraints_after_parasitics`` (set in ``flow/rxsec/settings.tcl``): the tree stage
reads the SDC after the placement estimate, routing after the first global route, the
ECO and finish stages after extraction (``flow/common.tcl``). Releases 1.2 and 1.3 and
``rxsec_s32`` keep the old order, so that they rebuild byte for byte.

Figures
-------

Flow minus sign-off slack over the port paths (ps; positive: the flow reads better):

==================================  =========  ====================  ====================
Layout and SDC order                Paths      Setup at SS           Hold at FF
==================================  =========  ====================  ====================
Release 1.3, SDC before parasitics  602 / 185  +11.8 (+1.6 to +20.3) -12.7 (-17.2 to -8.9)
Release 1.3, SDC after parasitics   602 / 185  -1.5 (-11.6 to +7.0)  -2.4 (-6.8 to +1.5)
r20-01 (flow with the fix)          448 / 324  -3.0 (-12.8 to +2.6)  -0.5 (-7.1 to +1.7)
==================================  =========  ====================  ====================

The same paths side by side:

=====================================================  ==========  ==========  ==========
Path                                                   Sign-off    Flow        Flow, SDC
                                                                   as run      after
=====================================================  ==========  ==========  ==========
Release 1.3: ``rx_tdata[53]`` to ``u_scanner.skid[1]   +22.8       +35.8       +22.5
[66]``, setup at SS (the block's worst path)
Release 1.3: ``desc_ready`` to ``u_replay.desc_valid``,+28.8       +18.9       +29.2
hold at FF (worst port hold)
r20-01: ``desc_ready`` to ``u_replay.desc_data[27]``,  +58.0       +52.6
setup at SS (worst port setup)
r20-01: ``rx_tdata[9]`` to ``u_scanner.skid[0][22]``,  +19.2       +19.7
hold at FF (worst port hold)
=====================================================  ==========  ==========  ==========

What remains is the reference itself: sign-off picks one register per corner, while
the flow, with both corners loaded, picks the one nearest the mean at both, so single
paths still differ by up to 13 ps, on average 3 ps to the pessimistic side.

Hold buffers on the trunks of the 80 stream input ports: 280 in release 1.3 (up to
seven on one bit, ``rx_tdata[6]``), 72 in r20-01 (at most two). The whole block has
1,742 hold buffers against 1,977. In r20-01 no endpoint's worst setup path starts at a
port: the receive data into the input buffer left the worst paths, and sign-off's
setup is +38.8 ps at SS (release 1.3: +22.8 ps).

Not run: the comparison on the derivative, whose flow keeps the old order.
