# rxsec flow settings of release 1.3, laid out from synthesis on release 1.2's outline
# and pins. A copy of the settings at release 1.3 (only these two comment lines differ),
# read by RELEASE=1.3 builds instead of flow/rxsec/settings.tcl. Never edited.

# flow/settings.tcl reads this file when FLOW_SETTINGS names it, so the name is set first
# to keep it from doing so again below.
set ::derivative rxsec
source flow/settings.tcl

# Pins
# Release 1.2's LEF gives every signal pin's layer and shape, so the chip keeps its view.
set frozen_pin_lef release/1.2/rxsec.lef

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
