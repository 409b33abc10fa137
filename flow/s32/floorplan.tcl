# rxsec_s32 floorplan: rxsec's L with sixteen staging banks, the key SRAMs in the upper arm

# The settings file that FLOW_SETTINGS names (this release's or release 1.0's) comes in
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
# The same L as rxsec's, with the core height on the eight-row lattice and the notch
# corner snapped to it.
set lattice [expr {8 * $row_height}]
set core_height [expr {$lattice * round(($die_height - 2 * $core_margin) / $lattice)}]
set core_width [expr {$site_width * round(($die_width - 2 * $core_margin) / $site_width)}]
set x0 $core_margin
set y0 $core_margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
set outline_width [expr {$x1 + $core_margin}]
set outline_height [expr {$y1 + $core_margin}]

set xn [expr {$x0 + $site_width * round(((1 - $notch_width_share) * $outline_width - $core_margin - $x0) / $site_width)}]
set yn [expr {$y0 + $lattice * round(((1 - $notch_height_share) * $outline_height - $core_margin - $y0) / $lattice)}]
set notch_x [expr {$xn + $core_margin}]
set notch_y [expr {$yn + $core_margin}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $outline_width 0 $outline_width $notch_y $notch_x $notch_y $notch_x $outline_height 0 $outline_height] \
  -core_area [list $x0 $y0 $x1 $y0 $x1 $yn $xn $yn $xn $y1 $x0 $y1]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "outline %.3f x %.3f um, notch from (%.3f, %.3f), core L %.1f um2" \
  $outline_width $outline_height $notch_x $notch_y \
  [expr {$core_width * $core_height - ($x1 - $xn) * ($y1 - $yn)}]]

# Scan flops first, so that the guides below are sized with them
source flow/scan_swap.tcl

# SRAMs by master and instance name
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

set banks [macros_of fakeram_256x64 u_rxsec.u_staging.g_bank*]
set counters [macros_of fakeram_256x64 u_rxsec.u_replay.*]
set descriptors [macros_of fakeram_256x128 u_rxsec.u_reorder.*]
set keys {}
foreach inst [macros_of fakeram_256x128 u_rxsec.g_lane*] {
  dict set keys [number_after lane $inst] $inst
}
expect_count "staging banks" $banks $staging_banks
expect_count "PN SRAMs" $counters 1
expect_count "reorder SRAMs" $descriptors 2
expect_count "key SRAMs" [dict keys $keys] $lane_count
set all_macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
expect_count "SRAMs" $all_macros [expr {$staging_banks + $lane_count + 3}]

set sram_width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set short_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]
set tall_height [expr {[[[lindex $descriptors 0] getMaster] getHeight] / double($dbu)}]
proc on_sites {x} { expr {$::site_width * round($x / $::site_width)} }

# Staging
# Eight columns of two tiers over the drain, right of the ingress column. Banks 2k and
# 2k+1 face each other across a channel, and neighbouring pairs stand back to back.
set staging_x [on_sites [expr {$x0 + $ingress_width}]]
set column_x {}
for {set column 0} {$column < $staging_banks / 2} {incr column} {
  lappend column_x [expr {$staging_x + $column * $sram_width + (($column + 1) / 2) * $staging_channel}]
}
set tier_y [list [expr {$y0 + $drain_height}] [expr {$y0 + $drain_height + $short_height + $staging_tier_gap}]]
foreach inst $banks {
  set bank [number_after bank $inst]
  set column [expr {2 * ($bank / 4) + $bank % 2}]
  set tier [expr {($bank / 2) % 2}]
  put_macro $inst [lindex $column_x $column] [lindex $tier_y $tier] [expr {$bank % 2 ? "R0" : "MY"}]
}
set staging_end [expr {[lindex $column_x end] + $sram_width}]

# Reorder and replay at the right end of the bottom arm, as in rxsec
set descriptor_x [expr {$x1 - $sram_width}]
put_macro [lindex $descriptors 1] $descriptor_x $y0 R0
set descriptor_x [on_sites [expr {$descriptor_x - $reorder_channel - $sram_width}]]
put_macro [lindex $descriptors 0] $descriptor_x $y0 MY
set pn_x [expr {$descriptor_x - $sram_width}]
put_macro [lindex $counters 0] $pn_x $y0 R0

# Upper arm
# The arm is taller than a key SRAM, so both stand on its top edge, each facing its
# lane's guide. Lane 0's takes the top-left corner (MY). Lane 1's stands with its pins to
# the left (R0) against the register block, which takes the right end by the notch's
# vertical edge. Turned the other way, left of its guide, it stood across the arm between
# the two lanes, and global routing overflowed where the buses that both lanes share had
# to cross it on M6 alone (run s32-01). The database keeps the brackets of a name escaped.
set members [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  if {[regexp {^u_rxsec\.g_lane\\?\[([0-9]+)\\?\]\.} [$inst getName] -> lane]} {
    set name lane_$lane
  } elseif {[regexp {^u_rxsec\.(u_regs|u_key_schedule)\.} [$inst getName]]} {
    set name registers
  } else {
    continue
  }
  dict lappend members $name $inst
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  set guide_area($name) [expr {[info exists guide_area($name)] ? $guide_area($name) + $area : $area}]
}
proc guide_width {name height} {
  expr {$::site_width * ceil($::guide_area($name) / ($::guide_density * $height) / $::site_width)}
}

set upper_height [expr {$y1 - $yn}]
set upper_y [expr {$y1 - $tall_height}]
if {$upper_y < $yn + $macro_halo} {
  error "the upper arm is lower than a key SRAM"
}
set register_left [expr {$xn - [guide_width registers $upper_height]}]
set key1_x [expr {$site_width * floor(($register_left - $macro_halo - $sram_width) / $site_width)}]
set lane1_right [expr {$key1_x - $macro_halo}]
set lane1_left [expr {$lane1_right - [guide_width lane_1 $upper_height]}]
set lane0_left [expr {$x0 + $sram_width + $macro_halo}]
set lane0_right [expr {$lane0_left + [guide_width lane_0 $upper_height]}]
if {$lane1_left < $lane0_right} {
  error "the lane guides overlap"
}
put_macro [dict get $keys 0] $x0 $upper_y MY
put_macro [dict get $keys 1] $key1_x $upper_y R0

puts [format "staging %.1f to %.1f um, %.1f um from staging to the PN SRAM, %.1f um free between the lanes" \
  $staging_x $staging_end [expr {$pn_x - $staging_end}] [expr {$lane1_left - $lane0_right}]]

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
# From release 1.1 every signal pin keeps the layer and shape of the derivative's first
# release (frozen_pin_lef). The first release placed them itself: the register port on
# the notch's vertical edge, centred on the register block, on horizontal M4 tracks, and
# the rest as in rxsec.
if {[info exists frozen_pin_lef]} {
  source flow/frozen_pins.tcl
} else {
  set ports [lmap term [$block getBTerms] { $term getName }]
  proc ports_like {args} {
    set found {}
    foreach pattern $args {
      lappend found {*}[lsearch -all -inline -glob $::ports $pattern]
    }
    return $found
  }

  set register_ports [concat reg_req reg_we [lsort -dictionary [ports_like reg_addr*]] \
    [lsort -dictionary [ports_like reg_wdata*]] reg_ack [lsort -dictionary [ports_like reg_rdata*]]]
  set pin_length 0.24
  set track_offset 0.012
  set track_pitch 0.048
  set pin_y [expr {$notch_y + ($upper_height - $register_pin_pitch * ([llength $register_ports] - 1)) / 2}]
  foreach port $register_ports {
    set track_y [expr {$track_offset + $track_pitch * round(($pin_y - $track_offset) / $track_pitch)}]
    place_pin -pin_name $port -layer $pin_layer_horizontal -pin_size [list $pin_length 0.024] \
      -location [list [expr {$notch_x - $pin_length / 2}] $track_y]
    set pin_y [expr {$pin_y + $register_pin_pitch}]
  }

  set left_scan {}
  set bottom_scan {}
  for {set k 0} {$k < 16} {incr k} {
    if {$k < 8} {
      lappend left_scan scan_in\[$k\] scan_out\[$k\]
    } else {
      lappend bottom_scan scan_in\[$k\] scan_out\[$k\]
    }
    set_io_pin_constraint -group -order -pin_names [list scan_in\[$k\] scan_out\[$k\]]
  }
  set left_top [expr {$upper_y - $macro_halo}]
  set_io_pin_constraint -region left:$core_margin-$left_top \
    -pin_names [concat [ports_like rx_* clk rst_n reg_clk reg_rst_n scan_en] $left_scan]
  set_io_pin_constraint -region bottom:* -pin_names [concat [ports_like pt_* desc_*] $bottom_scan]

  # No bottom pin under an SRAM that stands on the bottom edge
  set excluded {}
  foreach inst $all_macros {
    set box [$inst getBBox]
    if {[$box yMin] == round($y0 * $dbu)} {
      lappend excluded -exclude [format "bottom:%.3f-%.3f" \
        [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box xMax] / double($dbu) + $macro_halo}]]
    }
  }
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2 {*}$excluded
}

# Guides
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

guide lane_0 [dict get $members lane_0] $lane0_left $yn $lane0_right $y1
guide lane_1 [dict get $members lane_1] $lane1_left $yn $lane1_right $y1
guide registers [dict get $members registers] $register_left $yn $xn $y1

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
