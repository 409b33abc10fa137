# rxsec flow settings of release 2.0: release 1.3's settings and layout on an outline whose
# notch is the specification's 40% of the width by 45% of the height. A copy of the
# settings at release 2.2 (only these lines differ), read by RELEASE=2.2 builds instead
# of flow/rxsec/settings.tcl. Never edited.

# flow/settings.tcl reads this file when FLOW_SETTINGS names it, so the name is set first
# to keep it from doing so again below.
set ::derivative rxsec
source flow/settings.tcl

# Outline
# Release 1.3 rounded the notch's height to the nearest eight rows: 77.76 um, 44.4% of the
# 174.96 um height, so the block covered a 0.97 um strip of the corner that the chip gives
# the MAC controller's memories. The notch now takes the first lattice point at or past
# 45% (78.73 um). The lattice is two rows, 0.54 um: any whole number of rows keeps the
# rows under the edge whole, and an even number keeps the M1 and M2 rails of the last row
# the same supply as before. The notch becomes 78.84 um high (45.06%) and the core loses
# 1.08 um by 104.976 um (113 um2), half of what the eight-row lattice's next point would
# (79.92 um, 45.7%). The vertical edge is unchanged at 40.0% (104.976 um).
set notch_at_least 1
set notch_lattice [expr {2 * $row_height}]

# Pins
# Release 1.3's LEF (release 1.2's byte for byte) gives every signal pin's layer and
# shape, so the chip keeps its view. The register port's pins on the notch's horizontal
# edge move down with it and keep their x and order.
set frozen_pin_lef release/1.3/rxsec.lef
set notch_pins_follow_edge 1

# Port timing
# Stages behind the tree read the SDC once their wires are estimated or extracted, so that
# the port budgets count from the register that sign-off counts from (flow/common.tcl).
set constraints_after_parasitics 1

# Clock trees
# The PN SRAM's read data feed the early replay check's 48-bit compare, which was the
# worst path of the first layout at +0.6 ps (run r13-01), with the SRAM clocked about
# 24 ps after the compare's register. One level higher it is clocked earlier, and its
# inputs had 40 ps of setup slack to give.
set srams_clocked_early {u_replay.u_pn_sram.u_macro}

# The guides fill the upper arm's height (lanes) and the rows under the notch edge
# (registers), so the tree could only put their leaf buffers in the free rows left
# between them. Eight leaves in one short row piece under lane 1's guide drew 3.52% of
# static drop on VSS against the limit of 3% (run signoff-10). With the lane guides
# removed before the tree the leaves gathered by lane 1's key SRAM instead (3.56% on
# VDD, run r13-06); with all three removed the drop was 1.89% (run r13-07). The guides
# are removed once placement has put their cells in place.
set guides_opened_for_clock_tree {lane_0 lane_1 registers}

# Routing
# With the release 1.3 RTL the worst paths after routing were ordinary drain, parser and
# scanner logic that repair on the global routes had left near its 15 ps aim, +27 to
# +30 ps routed (run r13-04). Aiming at 30 ps there gave +36 ps at global route and
# +38 ps routed, for 0.3% more cell area (run r13-05).
set route_setup_margin 30

# ECO on the routed design
# Hold repair before routing padded the port inputs' trunks (pt_tready, rx_tvalid) on
# estimated wires, and extraction then found 50 ps of hold there with 6 to 13 ps of setup
# (run r13-01). The ECO repairs setup to a margin past the global-route aim, and can
# take such padding back.
set eco_setup_margin 35
