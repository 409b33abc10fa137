# Signal pins from a released LEF
# Each signal pin takes the layer and shape that the frozen LEF (frozen_pin_lef) gives it,
# and the bounding rectangle must be that LEF's too. Sourced by a floorplan once its die,
# notch_y and block are set.
proc lef_pins {path} {
  set text [read [set channel [open $path]]]
  close $channel
  if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} {
    error "$path: no SIZE"
  }
  set pins {}
  foreach {- name body} [regexp -all -inline {PIN (\S+)\n(.*?)\n  END \1\n} $text] {
    if {[regexp {USE (POWER|GROUND)} $body]} continue
    if {![regexp {LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $body -> layer xa ya xb yb]} {
      error "$path: pin $name has no rectangle"
    }
    lappend pins [list $name $layer $xa $ya $xb $yb]
  }
  list $width $height $pins
}

lassign [lef_pins $frozen_pin_lef] lef_width lef_height lef_pins
if {abs($lef_width - $outline_width) > 1e-6 || abs($lef_height - $outline_height) > 1e-6} {
  error [format "outline %.3f x %.3f um, the frozen LEF's %s x %s" $outline_width $outline_height $lef_width $lef_height]
}

# With notch_pins_follow_edge set, the pins that touch no side of the bounding rectangle
# are those on the notch's horizontal edge. They keep their x, layer and shape and move
# down with the edge; every other pin stays where the LEF has it.
if {[info exists notch_pins_follow_edge] && $notch_pins_follow_edge} {
  set edge_tops {}
  foreach pin $lef_pins {
    lassign $pin name layer xa ya xb yb
    if {$xa > 0 && $ya > 0 && $xb < $lef_width && $yb < $lef_height} {
      lappend edge_tops $yb
    }
  }
  set edge_tops [lsort -unique -real $edge_tops]
  if {[llength $edge_tops] != 1} {
    error "the frozen LEF's notch-edge pins end at [llength $edge_tops] heights: $edge_tops"
  }
  set edge_shift [expr {$notch_y - [lindex $edge_tops 0]}]
  set moved 0
  set lef_pins [lmap pin $lef_pins {
    lassign $pin name layer xa ya xb yb
    if {$xa > 0 && $ya > 0 && $xb < $lef_width && $yb < $lef_height} {
      incr moved
      list $name $layer $xa [format %.3f [expr {$ya + $edge_shift}]] $xb [format %.3f [expr {$yb + $edge_shift}]]
    } else {
      set pin
    }
  }]
  puts [format "pins: %d on the notch edge moved by %.3f um, from %s to %.3f um" $moved $edge_shift [lindex $edge_tops 0] $notch_y]
}
set ports [lmap term [$block getBTerms] { expr {[$term getSigType] in {POWER GROUND} ? [continue] : [$term getName]} }]
if {[lsort $ports] ne [lsort [lmap pin $lef_pins { lindex $pin 0 }]]} {
  error "the ports differ from the frozen LEF's"
}
foreach pin $lef_pins {
  lassign $pin name layer xa ya xb yb
  place_pin -pin_name $name -layer $layer -pin_size [list [expr {$xb - $xa}] [expr {$yb - $ya}]] \
    -location [list [expr {($xa + $xb) / 2}] [expr {($ya + $yb) / 2}]]
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set placed [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
  foreach value $placed expected [list $xa $ya $xb $yb] {
    if {abs($value - $expected) > 1e-6} {
      error "pin $name placed at $placed, expected at $xa $ya $xb $yb"
    }
  }
}
puts "pins: [llength $lef_pins] placed from $frozen_pin_lef"
