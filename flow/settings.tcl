# Flow settings by stage, read by synthesis and every layout stage

set design rxsec
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set threads 4

# Libraries
# RVT and LVT only until the Vt mix is recovered. SLVT may be added here, up to 35% of cells.
set vt_flavours {R L}
set macro_masters {fakeram_256x64 fakeram_256x128}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs [lmap macro $macro_masters { string cat $platform_dir/lef/$macro.lef }]
set macro_libs [lmap macro $macro_masters { string cat $platform_dir/lib/NLDM/$macro.lib }]
foreach {corner tag} {slow SS fast FF} {
  set libs($corner) {}
  foreach vt $vt_flavours {
    foreach group {AO INVBUF OA SIMPLE} {
      set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      lappend libs($corner) $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$date.lib.gz
    }
    lappend libs($corner) $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  # The SRAMs have one typical view, used at every corner
  lappend libs($corner) {*}$macro_libs
}

# Cells kept out of synthesis and repair
# DFFHQx4 and DFFLQx4 have no scan twin, scan flops come only from the swap after the
# floorplan, and the thin x1p and xp cells crowd the pins.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}

# Outline
# The die is a 1.5:1 rectangle less its top-right notch (40% of the width, 45% of the
# height). The height comes from the cell and macro area at 64% utilization.
set die_height 174.96
set die_width [expr {1.5 * $die_height}]
set notch_width_share 0.40
set notch_height_share 0.45
set utilization_target 64.0
set utilization_tolerance 1.0
set core_margin 2.16
set site asap7sc7p5t
set site_width 0.054
set row_height 0.270

# Macros
# The floorplan is drawn for LANES = 2: two key SRAMs and 13 SRAMs in all.
set lane_count 2
set staging_banks 8
# Space between a macro and the rows beside it, and the logic channel between the pin
# edges of a mirrored pair
set macro_halo 1.0
set staging_channel 12.96
set staging_tier_gap 0.96
set reorder_channel 10.8
set ingress_width 37.8
set drain_height 6.48
set register_width 27.0
set guide_density 0.60

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set register_pin_start 2.4
set register_pin_pitch 0.48

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Grid
set rail_width 0.018
set strap_pitch_low 5.4
set strap_pitch_mesh 21.6
set mesh_width 1.6
set mesh_offset 5.4

# Routing
# Signals stay on M7 and below, so the mesh layers stay free.
set signal_layers M2-M7
set clock_layers M4-M7

# Placement
set place_density 0.66
set setup_margin 0
# Taps, repair and scan stitching may add this much to the floorplan's 64%
set placed_utilization_max 70.0

# Routing estimates
set routing_adjustment 0.25

# Clock trees
# LVT buffers keep the insertion delay, and with it the OCV on the tree, short. Slew is
# held at the slow corner well under sign-off's 60 ps at typical, and skew under the
# 30 ps by which port registers may stray from the mean.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_slew 45
set clock_max_skew 25
set clock_cluster_size 20
set clock_cluster_diameter 25
set sram_clock_buffer BUFx8_ASAP7_75t_L
set sram_clock_gate ICGx5_ASAP7_75t_L

# Timing repair after the tree. Every SRAM input needs about 50 ps of hold at each corner.
set hold_margin 10

# Routing
# Repair on global routes aims past zero, because extraction read setup about 10 ps worse
# than the global-route estimate (run route-02). Global-route timing below the floors
# stops the run before detailed routing.
set route_setup_margin 15
set route_setup_floor -30
set route_hold_floor -5

# ECO on the routed design, for what extraction still finds
set eco_setup_margin 3
set eco_hold_margin 3

# Finish
# Fillers of each Vt close every gap in the rows, since a gap takes the implant of the
# cells beside it. Fillers and taps carry no logic, so the final netlist leaves them out.
set fill_cells [concat {*}[lmap vt $vt_flavours { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
set physical_cells [concat $fill_cells $tap_master]

# Derivatives
# A derivative's build names its own settings file (FLOW_SETTINGS), which reads this one
# and then sets its own figures. Every script that reads this file then gets those.
if {[info exists ::env(FLOW_SETTINGS)] && ![info exists ::derivative]} {
  source $::env(FLOW_SETTINGS)
}
