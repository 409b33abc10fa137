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

# Pins
# Release 1.0's LEF gives every signal pin's layer and shape, so the chip keeps its view;
# release 1.0 placed them itself, and with release 1.1's netlist the placer moved 330 of
# them (run s32-07).
set frozen_pin_lef release/rxsec_s32/rxsec_s32.lef

# Routing
# Laid out again with release 1.1's RTL, the routed design read +4.8 ps at SS, on a lane's
# byte counts and on pt_tready into the drain, near the 15 ps aim of repair on global
# routes. rxsec's release 1.3 settings aim at 30 ps there and 35 ps in the ECO (runs
# r13-05, r20-01), and read the SDC after the parasitics so that the port budgets count
# from sign-off's reference register (run port-timing-01).
set route_setup_margin 30
set eco_setup_margin 35
set constraints_after_parasitics 1

# ECO on the routed design
# Sign-off's hold at FF read 3.6 ps under the flow's own figure on this floorplan (6.6
# against 10.2 ps), so the routed design is repaired to 10 ps of hold rather than 3.
set eco_hold_margin 10
