# rxsec floorplan from release 1.3: the L and its pins, macros, taps, scan flops and guides.
# Release 1.3 keeps release 1.2's L and pins; release 2.0 lowers the notch's edge to the
# specification's 45% of the height and moves the pins on that edge with it.

# The settings file that FLOW_SETTINGS names (this release's or release 1.3's) comes in
# through the common settings.
source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_corner_libraries
read_verilog $build_dir/synth/$design.v
link_design $design
read_sdc constraints/rxsec_func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# Outline
# Core and die are both L shaped. The core edge keeps a margin of eight rows, which is
# also a whole number of M4 tracks, so that macros flush with it put their pins on track.
set lattice [expr {8 * $row_height}]
set core_height [expr {$lattice * round(($die_height - 2 * $core_margin) / $lattice)}]
set core_width [expr {$site_width * round(($die_width - 2 * $core_margin) / $site_width)}]
set x0 $core_margin
set y0 $core_margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
set outline_width [expr {$x1 + $core_margin}]
set outline_height [expr {$y1 + $core_margin}]

# Inner corner of the notch on the core. Up to release 1.3 it is snapped to the nearest
# point of the same lattice, which gave a notch of 44.4% of the height (77.76 um). With
# notch_at_least set, each edge goes to the lattice point that leaves the notch at least
# its share: the vertical edge on sites, the horizontal one on notch_lattice.
if {[info exists notch_at_least] && $notch_at_least} {
  set xn [expr {$x0 + $site_width * floor(((1 - $notch_width_share) * $outline_width - $core_margin - $x0) / $site_width + 1e-9)}]
  set yn [expr {$y0 + $notch_lattice * floor(((1 - $notch_height_share) * $outline_height - $core_margin - $y0) / $notch_lattice + 1e-9)}]
} else {
  set xn [expr {$x0 + $site_width * round(((1 - $notch_width_share) * $outline_width - $core_margin - $x0) / $site_width)}]
  set yn [expr {$y0 + $lattice * round(((1 - $notch_height_share) * $outline_height - $core_margin - $y0) / $lattice)}]
}
set notch_x [expr {$xn + $core_margin}]
set notch_y [expr {$yn + $core_margin}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $outline_width 0 $outline_width $notch_y $notch_x $notch_y $notch_x $outline_height 0 $outline_height] \
  -core_area [list $x0 $y0 $x1 $y0 $x1 $yn $xn $yn $xn $y1 $x0 $y1]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "outline %.3f x %.3f um, notch from (%.3f, %.3f), core L %.1f um2" \
  $outline_width $outline_height $notch_x $notch_y \
  [expr {$core_width * $core_height - ($x1 - $xn) * ($y1 - $yn)}]]

# Macros
# Every SRAM stands upright with its pin edge toward its logic: R0 has the pins on the
# left edge, MY on the right. A macro's y is a multiple of the M4 pitch, so its pins lie
# on tracks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc macros_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc number_after {word inst} {
  if {![regexp "${word}\[^0-9\]*(\[0-9\]+)" [$inst getName] -> number]} {
    error "no $word number in [$inst getName]"
  }
  return $number
}

proc expect_count {what list count} {
  if {[llength $list] != $count} {
    error "expected $count $what, found [llength $list]: [lmap inst $list { $inst getName }]"
  }
}

proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set banks [macros_of fakeram_256x64 *u_staging*bank*]
set counters [macros_of fakeram_256x64 *u_replay*]
set descriptors [macros_of fakeram_256x128 *u_reorder*]
set keys {}
foreach inst [macros_of fakeram_256x128 *lane*] {
  dict set keys [number_after lane $inst] $inst
}
expect_count "staging banks" $banks 8
expect_count "PN SRAMs" $counters 1
expect_count "reorder SRAMs" $descriptors 2
expect_count "key SRAMs" [dict keys $keys] $lane_count
set all_macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
expect_count "SRAMs" $all_macros [expr {$lane_count + 11}]

set sram_width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set short_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]
set tall_height [expr {[[[lindex $descriptors 0] getMaster] getHeight] / double($dbu)}]
proc on_sites {x} { expr {$::site_width * round($x / $::site_width)} }

# Staging: four columns of two banks in the bottom arm, over the drain. Banks 2k and 2k+1
# hold the two words of a 16-byte block and face each other across a channel that holds
# their arbiters and output registers. The tiers stand a little apart, because the pins at
# the top of one bank and the bottom of the next are too close on M4 when they abut.
set staging_x [on_sites [expr {$x0 + $ingress_width}]]
set column_x [list $staging_x \
  [expr {$staging_x + $sram_width + $staging_channel}] \
  [expr {$staging_x + 2 * $sram_width + $staging_channel}] \
  [expr {$staging_x + 3 * $sram_width + 2 * $staging_channel}]]
set tier_y [list [expr {$y0 + $drain_height}] [expr {$y0 + $drain_height + $short_height + $staging_tier_gap}]]
foreach inst $banks {
  set bank [number_after bank $inst]
  set column [expr {2 * ($bank / 4) + $bank % 2}]
  set tier [expr {($bank / 2) % 2}]
  put_macro $inst [lindex $column_x $column] [lindex $tier_y $tier] [expr {$bank % 2 ? "R0" : "MY"}]
}
set staging_end [expr {[lindex $column_x 3] + $sram_width}]
set staging_top [expr {[lindex $tier_y 1] + $short_height}]

# Both lanes sit in the upper arm, straight over the staging banks that they read, with
# their key SRAMs on the top edge facing each other across them. A key SRAM is taller than
# the space over staging, so lane 0's stands in the top-left corner over the ingress, and
# lane 1's in the inner corner against the notch edge.
set upper_y [expr {$y1 - $tall_height}]
set key1_x [expr {$xn - $sram_width}]
if {$upper_y < $staging_top + $macro_halo && $key1_x < $staging_end + $macro_halo} {
  error "lane 1's key SRAM meets the staging banks"
}
put_macro [dict get $keys 0] $x0 $upper_y MY
put_macro [dict get $keys 1] $key1_x $upper_y R0

# Reorder and replay at the bottom edge, at the right end of the bottom arm, with the
# descriptor SRAMs facing each other across a channel and the PN SRAM facing the register
# block and the descriptor pins on its left.
set descriptor_x [expr {$x1 - $sram_width}]
put_macro [lindex $descriptors 1] $descriptor_x $y0 R0
set descriptor_x [on_sites [expr {$descriptor_x - $reorder_channel - $sram_width}]]
put_macro [lindex $descriptors 0] $descriptor_x $y0 MY
set pn_x [expr {$descriptor_x - $sram_width}]
put_macro [lindex $counters 0] $pn_x $y0 R0

puts [format "staging %.1f to %.1f um, lanes get %.1f um between their SRAMs, %.1f um from staging to the PN SRAM" \
  $staging_x $staging_end [expr {$key1_x - $x0 - $sram_width}] [expr {$pn_x - $staging_end}]]

# Taps
# tapcell cuts the rows around the macros and puts a tap at both ends of every row piece,
# so the narrow channels stay within tap reach.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
# Each signal pin takes the layer and shape that the frozen LEF gives it (release 1.2's,
# which release 1.3 kept byte for byte).
source flow/frozen_pins.tcl

# Scan flops
source flow/scan_swap.tcl

# Guides
# Each lane's cells are held on the pin side of its key SRAM, because the round key goes
# from the SRAM straight into the last XOR of the round, and the register block and the
# key schedule by the register port. A guide is sized for its cells at the guide density:
# a lane's over the full height of the upper arm, the register block's over the width
# between staging and the PN SRAM.
proc microns {inst} {
  set box [$inst getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($::dbu)} }
}
proc guide {name members left bottom right top} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($left * $::dbu)}] [expr {round($bottom * $::dbu)}] \
    [expr {round($right * $::dbu)}] [expr {round($top * $::dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "guide %s: %d cells, %.1f x %.1f um at %.0f%%" $name [llength $members] \
    [expr {$right - $left}] [expr {$top - $bottom}] \
    [expr {100 * $::guide_area($name) / (($right - $left) * ($top - $bottom))}]]
}
proc guide_width {name height} {
  expr {$::site_width * ceil($::guide_area($name) / ($::guide_density * $height) / $::site_width)}
}

set members [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  if {[regexp {^[^.]*lane[^0-9.]*([0-9]+)[^.]*\.} [$inst getName] -> lane]} {
    set name lane_$lane
  } elseif {[regexp {^(u_regs|u_key_schedule)\.} [$inst getName]]} {
    set name registers
  } else {
    continue
  }
  dict lappend members $name $inst
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  set guide_area($name) [expr {[info exists guide_area($name)] ? $guide_area($name) + $area : $area}]
}

lassign [microns [dict get $keys 0]] - - key0_right
lassign [microns [dict get $keys 1]] key1_left
lassign [microns [lindex $counters 0]] pn_left
set upper_height [expr {$y1 - $yn}]
set lane_left [expr {$key0_right + $macro_halo}]
guide lane_0 [dict get $members lane_0] $lane_left $yn [expr {$lane_left + [guide_width lane_0 $upper_height]}] $y1
set lane_right [expr {$key1_left - $macro_halo}]
guide lane_1 [dict get $members lane_1] [expr {$lane_right - [guide_width lane_1 $upper_height]}] $yn $lane_right $y1

# The register block spans the bottom arm from staging to the PN SRAM, under its pins.
set register_left [expr {$staging_end + $macro_halo}]
set register_right [expr {$pn_left - $macro_halo}]
set register_height [expr {$row_height * ceil($guide_area(registers) / ($guide_density * ($register_right - $register_left)) / $row_height)}]
guide registers [dict get $members registers] $register_left [expr {$yn - $register_height}] $register_right $yn

# Utilization on the L: standard cells with scan flops and taps, and the SRAMs
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {$core_width * $core_height - ($x1 - $xn) * ($y1 - $yn)}]
puts [format "utilization %.1f%%: cells %.0f um2, SRAMs %.0f um2, core %.0f um2" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

save_stage floorplan
