# Router markers at M5 pins on the notch edge of a small L die and on outer edges
# Environment: FLOW_HOME, NOTCH_DIR (output folder), CASE (l, rect or l_redrawn)

source tests/notch_pins/count_markers.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set out_dir $::env(NOTCH_DIR)
set case $::env(CASE)
if {$case ni {l rect l_redrawn}} {
  error "CASE must be l, rect or l_redrawn, not $case"
}
file mkdir $out_dir
set_thread_count 4

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
read_verilog tests/cases/notch_pins/notch_pins.v
link_design notch_pins

# Outline
# The L is 21.6 x 16.2 um less a notch from (12.96, 8.64). The rectangle is the L's
# bottom arm alone, so that its top edge lies where the notch edge was.
set width 21.6
set height 16.2
set notch_x 12.96
set notch_y 8.64
set margin 1.08
if {$case eq "rect"} {
  set die [list 0 0 $width $notch_y]
  set core [list $margin $margin [expr {$width - $margin}] [expr {$notch_y - $margin}]]
  set top_edge $notch_y
} else {
  set die [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
  set core [list $margin $margin [expr {$width - $margin}] $margin \
    [expr {$width - $margin}] [expr {$notch_y - $margin}] [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
    [expr {$notch_x - $margin}] [expr {$height - $margin}] $margin [expr {$height - $margin}]]
  set top_edge $height
}
initialize_floorplan -site asap7sc7p5t -die_area $die -core_area $core
source $platform_dir/openRoad/make_tracks.tcl

# Obstructions of the outline
# The database covers the notch of a polygon die with system reserved obstructions on
# every layer. Case l_redrawn puts plain ones in their place, 0.072 um (M5 spacing to wide
# metal) above the notch edge, so that only the gap between pin and obstruction changes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {box} {
  format "(%.3f, %.3f) - (%.3f, %.3f)" [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
    [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]
}
set reserved [lmap obstruction [$block getObstructions] {
  expr {[$obstruction isSystemReserved] ? $obstruction : [continue]}
}]
foreach obstruction $reserved {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M5"} {
    puts "system reserved obstruction on M5: [microns $box]"
  }
}
puts "obstructions: [llength [$block getObstructions]], of them system reserved [llength $reserved]"

if {$case eq "l_redrawn"} {
  set gap [expr {round(0.072 * $dbu)}]
  foreach obstruction $reserved {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    set corners [list [$box xMin] [expr {[$box yMin] + $gap}] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
    odb::dbObstruction_create $block $layer {*}$corners
  }
  set box [[lindex [$block getObstructions] 0] getBBox]
  puts "redrawn: [llength [$block getObstructions]] obstructions, [[$box getTechLayer] getName] at [microns $box]"
}

# Pins
# Each input stands on a track with its top edge on the edge named in the table, as the
# register pins do on the notch (M5, 0.024 x 0.24 um). The variants change one thing
# each: length, width (0.12 um is the next width that M5's width table allows), layer,
# or a pull-back from the edge by the M5 spacing to narrow (0.024) or wide (0.072) metal.
# The outputs are on the bottom edge below their inputs.
set pins {
  notch_flow  13.8 M5 0.024 0.24 0     notch
  notch_long  15.0 M5 0.024 0.48 0     notch
  notch_wide  16.2 M5 0.120 0.24 0     notch
  notch_inset 17.4 M5 0.024 0.24 0.024 notch
  notch_clear 18.6 M5 0.024 0.24 0.072 notch
  notch_m7    19.8 M7 0.032 0.24 0     notch
  top_flow    6.0  M5 0.024 0.24 0     top
}
array set track_offset {M5 0.012 M7 0.016}
array set track_pitch {M5 0.048 M7 0.064}
proc on_track {layer x} {
  expr {$::track_offset($layer) + $::track_pitch($layer) * round(($x - $::track_offset($layer)) / $::track_pitch($layer))}
}

foreach {pin x layer pin_width pin_length pull_back edge} $pins {
  set edge_y [expr {$edge eq "notch" ? $notch_y : $top_edge}]
  place_pin -pin_name $pin -layer $layer -pin_size [list $pin_width $pin_length] \
    -location [list [on_track $layer $x] [expr {$edge_y - $pull_back - $pin_length / 2}]]
  place_pin -pin_name out_$pin -layer M5 -pin_size {0.024 0.24} -location [list [on_track M5 $x] 0.12]

  set cell_y [expr {$edge eq "top" && $case ne "rect" ? 11.88 : 4.32}]
  set cell [$block findInst u_$pin]
  $cell setLocation [expr {round(($x - 0.3) * $dbu)}] [expr {round($cell_y * $dbu)}]
  $cell setPlacementStatus PLACED
}
detailed_placement

foreach {pin x layer pin_width pin_length pull_back edge} $pins {
  set box [lindex [[lindex [[$block findBTerm $pin] getBPins] 0] getBoxes] 0]
  puts [format "pin %-11s %s %s" $pin $layer [microns $box]]
}

# Route
set_routing_layers -signal M2-M7
global_route
set report $out_dir/route_drc_$case.rpt
file delete $report
detailed_route -output_drc $report -verbose 1
write_def $out_dir/notch_$case.def

# Markers by pin
set markers [markers_by_net $report]
puts "markers: [llength [dict get $markers {}]] in all, case $case"
foreach {pin x layer pin_width pin_length pull_back edge} $pins {
  set found [expr {[dict exists $markers $pin] ? [dict get $markers $pin] : {}}]
  set place [expr {$edge eq "notch" && $case ne "rect" ? "notch edge" : "outer edge"}]
  puts [format "MARKERS %-9s %-11s %s %s %.3f x %.2f um, pull-back %.3f: %d %s" $case $pin $place \
    $layer $pin_width $pin_length $pull_back [llength $found] [join [lsort $found] ", "]]
}
