notch-01 and notch-02: router markers at the notch-edge register pins
=====================================================================

The 77 register pins stand on the notch's horizontal edge as M5 pins, 0.024 um wide and
0.24 um long, with their top edge on the edge (reg_req is M5 (159.840, 96.960) -
(159.864, 97.200)). Detailed routing in route-04 left two markers at each of them and
nowhere else, 154 in all::

  violation type: Lef58SpacingEndOfLine
    srcs: net:reg_req obstruction:
    bbox = (159.8000, 97.2000) - (159.9040, 97.2000) on Layer M5
  violation type: Short
    srcs: net:reg_req obstruction:
    bbox = (159.8400, 97.1990) - (159.8640, 97.2010) on Layer M5

The flow draws no obstruction, but the database does. When the floorplan gets the L as a
polygon die, it covers the notch with system reserved obstructions, one on each of the
30 layers from the implants to Pad, each the notch's rectangle (157.464, 97.200) -
(262.440, 174.960). They are not written to the DEF, which is why sign-off's routing
and DRC checks see nothing there. The router counts them as metal. The short is the
pin's top edge touching the obstruction's bottom edge, a contact of no area that the
report draws 1 nm either side of the edge. The end-of-line marker is the same edge read
against the LEF58 rule of M5 (SPACING 0.024 ENDOFLINE 0.025 WITHIN 0.04), since the pin
is narrower than 0.025 um, and its box is the edge widened by 0.04 um to each side. A
check-only pass of the router on route-04's final database found the same 154 markers
(run notch-01).

The case in ``tests/notch_pins`` routes seven buffers on a 21.6 x 16.2 um L with the
notch from (12.96, 8.64), each from an input pin to an output pin on the bottom edge.
One input has the register pins' shape on the top edge, and six stand on the notch edge
with one thing changed each. It runs on the L as the floorplan makes it, on the L's
bottom arm alone as a plain rectangle (all pins then on its top edge), and on the L with
the database's notch obstructions replaced by plain ones that start 0.072 um (M5 spacing
to wide metal) above the notch edge. Each case routes in under a second.

===========  =======================  =========  ==============  =========  ==========
Pin          Layer, size (um)         Pull-back  L               Rectangle  L, redrawn
===========  =======================  =========  ==============  =========  ==========
notch_flow   M5, 0.024 x 0.24         0          2 (EOL, short)  0          0
notch_long   M5, 0.024 x 0.48         0          2 (EOL, short)  0          0
notch_wide   M5, 0.120 x 0.24         0          1 (short)       0          0
notch_inset  M5, 0.024 x 0.24         0.024      1 (spacing)     0          0
notch_clear  M5, 0.024 x 0.24         0.072      0               0          0
notch_m7     M7, 0.032 x 0.24         0          2 (EOL, short)  0          0
top_flow     M5, 0.024 x 0.24 at top  0          0               0          0
===========  =======================  =========  ==============  =========  ==========

Counts are from run notch-01. Every pin that touches the notch edge gets a short,
whatever its length, width or layer, and the narrow ones also get the end-of-line marker.
The pin pulled back by 0.024 um still gets a spacing marker, because the obstruction
counts as wide metal and wants 0.072 um. Only the pull-back of 0.072 um is clean, and it
takes the pin off the edge, where the floorplan check's pin-side rule, which wants a
register pin's top edge on the notch edge, would fail it (read, not run). The same
pin on an outer edge, the same pins on the rectangle's edge and the same pins against the
redrawn obstructions get none. The router's own rule check on the routed L finds the
same eight markers, and none when it leaves out pairs of fixed shapes. In run notch-02
the same script in OpenROAD 26Q2, whose database lays the same 30 obstructions, routed
both the L and the rectangle with no marker.

So the markers come from the router, which checks the fixed port shapes against the
obstructions that the database lays over the notch, and no change of the pins that keeps
them on the edge removes them. Not checked: the redrawn obstructions in the whole flow
(pin placement, the grid, global routing and later stages), and the connection to the
pins from a parent that abuts the notch.

Run notch-03 (``make notch-case`` with the router at version 0.25.0, the same version, on release 1.1's
tree) tried the case again after the sign-off tool's notes asked for every tool item to
be retried. It gave the same markers case by case, and the functional ECO's detailed
route of the block reported the same 154 (DRT-9950). The row stays.

notch-04 (release 1.2, ``make notch-case`` in the working tree of the release 1.2 flow)
tried the case again when the sign-off tool's notes again asked for every tool item to be
retried. The L die gave the same markers case by case (two on an M5 pin at the notch
edge, one on a wide pin, one with a 0.024 um pull-back, none with 0.072 um, two on M7),
the redrawn L and the rectangle none, and the release 1.2 ECO's detailed route of the
block again reported 154. The row stays.

notch-05 (release 1.3, ``make notch-case`` inside the CI run of a clean checkout of the
tree of 5f87a21, the router at 0.25.0 again) tried the case once more when the sign-off tool's
notes asked for every tool item to be retried. The L die gave the same markers case by
case (two on an M5 pin at the notch edge, two on a pin twice as long, one on a wide pin,
one with a 0.024 um pull-back, none with 0.072 um, two on M7), the redrawn L and the
rectangle none, and the detailed route of release 1.3's layout in the same CI run again
left 154. The row stays.

notch-06 (release 2.0) tried the markers on the new edge. Layout r20-01 lowers the
notch's horizontal edge by 1.08 um to y 96.12 um and moves the 77 register pins with it;
its detailed route left 154 markers, 77 end-of-line and 77 shorts on M5, one pair at each
moved pin against the notch's obstruction, and none elsewhere (run r20-01), and the
recorded run signoff-13's layout is the same. ``make notch-case`` inside the CI run of a
clean checkout of 516ac4b gave the same markers case by case as notch-05 (two on an M5
pin at the notch edge, two on a pin twice as long, one on a wide pin, one with a 0.024 um
pull-back, none with 0.072 um, two on M7; the redrawn L and the rectangle none). The row
stays, with the new edge in its text.
