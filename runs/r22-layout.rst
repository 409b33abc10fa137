r22-01 and s32-09: rxsec 2.2 and rxsec_s32 1.2 laid out with the mended RTL
=============================================================================

Release 2.1 judged an unprotected frame's session membership by its context's key state
when the completion reached the reorder stage. A frame that the parser allocated before
a keyless context's first ``INSTALL`` took its place therefore left outside its session
when it completed during or after the install, and the window stopped at its sequence
number. The mend moves the test to the parser: an unprotected frame's
``session_candidate`` is cleared when its {link, 0, 0} context is installed or held in
the allocation cycle, and the reorder stage no longer reads the key state. Synthesis
gave 4 registers fewer (the reorder stage's per-session keyed flags, 13,953 to 13,949)
and 266 cells more (70,727 to 70,993), the context selects beside the parser's MPDU
table.

Both blocks were laid out again from synthesis with release 2.1's settings and
floorplans, four threads each, side by side, in the build folders of the tree that
became commit bdf1b82 (``make gds`` and ``make gds VARIANT=s32``, about 6 minutes
each). Release 2.1's figures below are from its rebuild in the same session
(``make check-release-2.1``, byte for byte release 2.1).

rxsec, r22-01
-------------

=====================================  ==============  ==============
Figure (flow, slow corner for setup)   r21-01          r22-01
=====================================  ==============  ==============
Setup after placement (ps)             -246.6          -16.0
Setup after the tree (ps)              +13.0           +5.2
Setup at global route (ps)             +39.0           +36.7
Setup final (ps)                       +42.2           +31.7
Hold final at FF (ps)                  +8.6            +9.5
Cells placed                           80,200          81,375
Cell area (um2)                        12,157          12,268
Utilization on the L, routed           67.4%           67.7%
RVT / LVT                              73.9 / 26.1     71.6 / 28.4
Router markers                         154             154
=====================================  ==============  ==============

The worst setup paths after routing are the replay check's PN SRAM into
``u_reorder.early_fail`` (+31.7 ps) and the parser's ingress write enable into staging
bank 4 (+32.7 ps), neither touched by the mend. The context selects of the new
``session_candidate`` are not among the worst paths after routing (the only stage read).

The clock tree came out longer than r21-01's. Its latest sink is staging bank 4's SRAM
at 387.0 ps at SS (r21-01: lane 1's key SRAM at 304.1 ps), and the Liberty model's
``clk`` insertion at SS is 339.2 to 374.4 ps across the table, where release 2.1's was
282.3 to 319.2 ps and release 2.0's 339 to 376 ps. The chip's tree must follow the new
arrivals (integration notes, Changes in release 2.2).

Sign-off's slack and electrical groups on r22-01 (``signoff run signoff/rxsec.toml
--only slack,electrical``, run quick-r22, 11 minutes) passed with +33.4 ps of setup at
SS and +9.1 ps of hold at FF, and its frozen group (run quick-r22f, against the rebuilt
release 2.1) passed 4 of 4.

Detailed routing left the 154 markers at the register pins on the notch edge, as every
layout since release 1.3, so the row ``layout:router_notch`` stays.

rxsec_s32, s32-09
-----------------

=====================================  ==============  ==============
Figure (flow, slow corner for setup)   s32-08          s32-09
=====================================  ==============  ==============
Setup after placement (ps)             +17.6           +19.3
Setup at global route (ps)             +28.2           -4.6
Setup before the ECO (ps)                              -5.0
Setup final (ps)                       +27.8           +16.8
Hold final at FF (ps)                  +10.3           +12.4
Cells placed                           88,350          89,369
Cell area (um2)                        13,145          13,231
Utilization on the L, routed           67.6%           67.8%
Router markers                         154             154
=====================================  ==============  ==============

Global routing left the scanner's queue logic, ``u_scanner.cur_tail`` into the input
buffer ``u_scanner.skid``, at -4.6 ps, and the ECO's repair on the routed wires took it
to +16.8 ps. Those paths are unchanged logic, and the five worst after routing are all
in the scanner or on the receive inputs into it (+16.8 to +19.0 ps), so the 11 ps
lost against s32-08 is the placement's, not the mend's. We kept the layout, since it
meets every limit, rather than trying settings on a layout that passes.

Sign-off's slack and electrical groups on s32-09 (run quick-s32-09, 11 minutes) passed
with +19.5 ps of setup at SS and +12.4 ps of hold at FF, and its frozen group (run
quick-s32-09f, against the rebuilt release 1.0) passed 4 of 4.

Not run
-------

No layout was tried with other settings, and no ECO was needed on either block.
