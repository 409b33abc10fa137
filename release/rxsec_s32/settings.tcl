# rxsec_s32 flow settings: rxsec's, with its own design, outline and floorplan

# flow/settings.tcl reads this file when FLOW_SETTINGS names it, so the name is set first
# to keep it from doing so again below.
set ::derivative rxsec_s32
source flow/settings.tcl
set design rxsec_s32

# Outline
# The same L, sized for 64% utilization with the sixteen staging banks (21 SRAMs)
set die_height 196.56
set die_width [expr {1.5 * $die_height}]

# Macros
set staging_banks 16

# Floorplan
# The ingress logic sits in the upper arm beside the receive pins, so its column in the
# bottom arm is narrow and the staging banks start near the left edge. That leaves the PN
# SRAM a 33 um channel and takes the banks away from the inner corner (run s32-03).
set ingress_width 10.8

# Clock trees
# The register guide fills the upper arm's height between lane 1's key SRAM and the notch
# edge, so the tree could only put leaf buffers below it, and leaves of up to 75 um gave
# clock pins 69 ps of slew at TT against sign-off's 60. The guide is removed before the
# tree is built, once its cells are placed.
set guides_opened_for_clock_tree {registers}

# ECO on the routed design
# Sign-off's hold at FF read 3.6 ps under the flow's own figure on this floorplan (6.6
# against 10.2 ps), so the routed design is repaired to 10 ps of hold rather than 3.
set eco_hold_margin 10
