r21-01 and s32-08: rxsec 2.1 and rxsec_s32 1.1 laid out with the mended RTL
=============================================================================

The RTL mends of release 2.1 change the reorder stage (a queue of eight requests in the
order they were made, the hole timeouts beside it, a keyed flag per session, the key map
entry's valid bit on unprotected frames), the parser (the header's received bytes, no
sequence number for extension frames) and the scanner (the receive error flag only on a
beat with bytes). Both blocks were laid out again from synthesis on their released
outlines, pins and floorplans, four threads each, side by side, in the build folders of
the tree that became commit 9b834a5 (``make final`` and ``make final VARIANT=s32``).
Synthesis gave 60 more registers in ``rxsec`` (13,885 to 13,945 before scan, the reorder
stage 484 cells more) and about the same cell area (21,768 to 21,781 um2).

rxsec, r21-01
-------------

The settings are release 2.0's. The flow figures, with r20-01's beside them:

=====================================  ==============  ==============
Figure (flow, slow corner for setup)   r20-01          r21-01
=====================================  ==============  ==============
Setup after placement (ps)             -11.0           -246.6
Setup after the tree (ps)              +17.4           +13.0
Setup at global route (ps)             +35.4           +39.0
Setup final (ps)                       +35.8           +42.2
Hold final at FF (ps)                  +10.4           +8.6
Cells placed                           80,344          80,200
Cell area (um2)                        12,147          12,157
Utilization on the L, routed           67.3%           67.4%
RVT / LVT                              72.8 / 27.2     73.9 / 26.1
Router markers                         154             154
=====================================  ==============  ==============

The placement figure is one path. A full adder (FAx1) in the parser's room compare,
from ``u_drain.free_ptr[0]`` to ``u_parser.room``, drove a 6.7 fF wire with a 318 ps
slew and took 251 ps on its own; the next path was +16.3 ps. The repair after the tree
sized it, and no path of the parser is among the worst after routing. The ECO's hold
repair stopped at 8.6 ps at FF, short of its 10 ps aim, on scan-chain hops.

Sign-off's slack and electrical groups on r21-01 (``signoff run signoff/rxsec.toml
--only slack,electrical``, run quick-r21, 11 minutes) passed with +48.6 ps of setup at
SS and +8.2 ps of hold at FF.

The clock tree is shorter than r20-01's: the Liberty model's ``clk`` insertion at SS is
282 to 319 ps where release 2.0's was 339 to 376 ps (hand-off views, ``max_clock_tree_path``
at the table's ends), so the chip's tree must follow the new arrivals (integration
notes).

Detailed routing left the 154 markers at the register pins on the notch edge, as every
layout since release 1.3; the row ``layout:router_notch`` stays.

rxsec_s32, s32-07a, s32-07 and s32-08
-------------------------------------

With the derivative's release 1.0 settings (s32-07a) the routed layout read +4.8 ps at
SS, on ``g_lane[0].u_lane.body_bytes[1]`` to ``payload_any``, then ``pt_tready`` into
``u_drain.skid_user[0]`` at +10.7 ps. Both are unchanged logic near the 15 ps aim of the
repair on global routes, so the mended RTL only moved synthesis. rxsec's release 1.3
settings had met the same kind of paths with a 30 ps aim at global route, 35 ps in the
ECO and the SDC read after the parasitics (runs r13-05, port-timing-01). The derivative
now takes all three (``flow/s32/settings.tcl``), and its release 1.0 builds from a copy
of its old settings in ``release/rxsec_s32``.

=====================================  ==============  ==============  ==============
Figure (flow, slow corner for setup)   s32-06          s32-07a         s32-07
                                       (release 1.0)
=====================================  ==============  ==============  ==============
Setup after placement (ps)                             +17.6           +17.6
Setup at global route (ps)                             +12.9           +28.2
Setup before the ECO (ps)                              +1.0            +8.0
Setup final (ps)                       +26.3           +4.8            +32.5
Hold final at FF (ps)                  +10.2           +11.2           +10.4
Cells placed                           85,061          87,583          89,910
Cell area (um2)                        12,828          13,134          13,225
Utilization on the L, routed           66.9%           67.6%           67.8%
RVT / LVT                              70.5 / 29.5     70.5 / 29.5     70.4 / 29.6
=====================================  ==============  ==============  ==============

The higher aims cost 2,300 cells, most of them buffers, and 0.2% of utilization; the
cell count stays far under the derivative's limit of 170,000. Sign-off's slack and
electrical groups on s32-07 (run quick-s32, 13 minutes) passed with +34.5 ps of setup
at SS and +10.8 ps of hold at FF.

The first recorded run of the derivative (signoff-s32-03, clean checkout of dcbab79) was
stopped after its frozen check failed, which holds the layout to the rebuilt release
1.0::

    FAIL  frozen       2 of 4 items passed, 329 s
            fail pins: 330 changes: clk (was M4 0.0 85.536 0.084 85.56, is M4 0.0 81.984 ...
            fail pin_order: 297 changes: desc_data[0] (was bottom edge after desc_data[12], ...

Release 1.0's floorplan placed the left and bottom pins with the pin placer, which
follows the netlist, so the new netlist moved them. The derivative's floorplan now takes
every signal pin from release 1.0's LEF (``flow/frozen_pins.tcl``, shared with
``rxsec``'s floorplan, whose releases 2.0 and 2.1 rebuilt byte for byte after the
move), and ``make handoff`` compares the new LEF with it (414 pins unchanged). Layout
s32-08 is s32-07 with those pins:

=====================================  ==============  ==============
Figure (flow, slow corner for setup)   s32-07          s32-08
=====================================  ==============  ==============
Setup after placement (ps)             +17.6           +18.3
Setup after the tree (ps)              -0.3            +7.6
Setup before the ECO (ps)              +8.0            +27.0
Setup final (ps)                       +32.5           +27.8
Hold final at FF (ps)                  +10.4           +10.3
Cells placed                           89,910          88,350
Cell area (um2)                        13,225          13,145
Utilization on the L, routed           67.8%           67.6%
RVT / LVT                              70.4 / 29.6     68.9 / 31.1
=====================================  ==============  ==============

Sign-off's slack, electrical and frozen groups on s32-08 (run quick-s32b, 12 minutes)
passed with +29.2 ps of setup at SS, +11.3 ps of hold at FF, and ports, pin shapes,
pin order and outline unchanged against the rebuilt release 1.0.

The second recorded run of the derivative (signoff-s32-04, clean checkout of 55cc8a3)
stopped before sign-off, in the rebuild of release 1.0 beside the layout::

    cd build/s32/release-1.0 && sha256sum --check --strict .../release/rxsec_s32/layout.sha256
    final.def: FAILED
    final.v: OK

The derivative's floorplan script read ``flow/s32/settings.tcl`` itself rather than the
file that ``FLOW_SETTINGS`` names, as every other stage does, so release 1.0's rebuild
took the current settings' frozen pin LEF and wrote its pins ``FIXED`` where release
1.0 has them ``PLACED`` (same places, same netlist). It now reads the common settings
as ``rxsec``'s floorplan does. Release 1.0 then rebuilt to its digests, and s32-08
rebuilt to the same hand-off views.

Not run on these layouts before the recorded runs: sign-off's layout, IR and function
groups, which the recorded runs signoff-15 and signoff-s32-05 judge.
