# Holds a placed rxsec or derivative and the flow's settings to the floorplan and scan targets.
# Environment: BUILD_DIR, FLOW_HOME; DEF_FILE and SETTINGS_FILE may name other inputs.
# Exits 1 on any miss, and on any input that can't be read.

source [expr {[info exists ::env(SETTINGS_FILE)] ? $::env(SETTINGS_FILE) : "flow/settings.tcl"}]
source flow/common.tcl
set def_file [expr {[info exists ::env(DEF_FILE)] ? $::env(DEF_FILE) : "$build_dir/place.def"}]
set floorplan_def [expr {[info exists ::env(FLOORPLAN_DEF)] ? $::env(FLOORPLAN_DEF) : "$build_dir/floorplan.def"}]

set misses 0
proc miss {text} {
  puts "MISS $text"
  incr ::misses
}
proc pass {text} {
  puts "pass $text"
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# Utilization on the L, with scan flops and taps but not fill
proc utilization {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} continue
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }
  expr {100 * $area / [core_area_um2]}
}
read_def $floorplan_def
set floorplan_utilization [utilization]
odb::dbBlock_destroy [ord::get_db_block]
if {abs($floorplan_utilization - $utilization_target) > $utilization_tolerance} {
  miss [format "floorplan utilization %.1f%%, target %.1f%%" $floorplan_utilization $utilization_target]
} else {
  pass [format "floorplan utilization %.1f%%" $floorplan_utilization]
}

read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set placed_utilization [utilization]
if {$placed_utilization > $placed_utilization_max} {
  miss [format "utilization %.1f%% in %s, at most %.1f%%" $placed_utilization [file tail $def_file] $placed_utilization_max]
} else {
  pass [format "utilization %.1f%% in %s" $placed_utilization [file tail $def_file]]
}

# Outline: an L whose notch is the top-right share of the rectangle
set die [$block getDieArea]
set points [[$block getDieAreaPolygon] getPoints]
set corners [lmap point $points {
  lassign $point x y
  expr {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax] ? $point : [continue]}
}]
if {[llength $points] != 6 || [llength $corners] != 1} {
  miss "outline is not an L: $points"
  set notch {0 0 0 0}
} else {
  lassign [lindex $corners 0] notch_x notch_y
  set notch [list $notch_x $notch_y [$die xMax] [$die yMax]]
  set width_share [expr {double([$die xMax] - $notch_x) / [$die dx]}]
  set height_share [expr {double([$die yMax] - $notch_y) / [$die dy]}]
  set aspect [expr {double([$die dx]) / [$die dy]}]
  # The notch is at least its share of each side (a lattice rounds it outward), and at
  # most one point more.
  if {$width_share < $notch_width_share - 1e-9 || $height_share < $notch_height_share - 1e-9} {
    miss [format "notch of %.4f by %.4f of the rectangle, short of %.2f by %.2f" $width_share $height_share \
      $notch_width_share $notch_height_share]
  } elseif {$width_share > $notch_width_share + 0.01 || $height_share > $notch_height_share + 0.01 || abs($aspect - 1.5) > 0.01} {
    miss [format "outline %.3f:1 with a notch of %.3f by %.3f" $aspect $width_share $height_share]
  } else {
    pass [format "outline %.2f x %.2f um, notch %.3f x %.2f um (%.2f%% x %.2f%%)" [expr {[$die dx] / double($dbu)}] \
      [expr {[$die dy] / double($dbu)}] [expr {([$die xMax] - $notch_x) / double($dbu)}] \
      [expr {([$die yMax] - $notch_y) / double($dbu)}] [expr {100 * $width_share}] [expr {100 * $height_share}]]
  }
}

# Notch keep-out: no rows, cells, grid or pins. scripts/check_layout.py holds the routed
# signal wires to it.
proc in_notch {box} {
  lassign $::notch left bottom right top
  expr {[$box xMax] > $left && [$box yMax] > $bottom && [$box xMin] < $right && [$box yMin] < $top}
}
set intruders {}
foreach row [$block getRows] {
  if {[in_notch [$row getBBox]]} { lappend intruders "row [$row getName]" }
}
foreach inst [$block getInsts] {
  if {[in_notch [$inst getBBox]]} { lappend intruders "cell [$inst getName]" }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[in_notch $box]} { lappend intruders "grid [$net getName]" }
    }
  }
}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[in_notch $box]} { lappend intruders "pin [$term getName]" }
    }
  }
}
if {[llength $intruders]} {
  miss "[llength $intruders] objects in the notch, such as [lrange [lsort -unique $intruders] 0 4]"
} else {
  pass "notch keep-out"
}

# Pin sides
proc pin_side {term} {
  set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
  lassign $::notch notch_x notch_y
  set die [$::block getDieArea]
  if {[$box xMin] == [$die xMin]} { return left }
  if {[$box yMin] == [$die yMin]} { return bottom }
  if {[$box xMax] == $notch_x && [$box yMin] >= $notch_y} { return notch }
  if {[$box yMax] == $notch_y && [$box xMin] >= $notch_x} { return notch }
  if {[$box xMax] == [$die xMax]} { return right }
  return top
}
set wrong {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} continue
  if {![llength [$term getBPins]]} {
    lappend wrong "$name unplaced"
    continue
  }
  switch -glob -- $name {
    reg_clk - reg_rst_n - clk - rst_n - rx_* - scan_en { set sides left }
    reg_* { set sides notch }
    pt_* - desc_* { set sides bottom }
    scan_* { set sides {left bottom} }
    default { set sides {} }
  }
  set side [pin_side $term]
  if {$side ni $sides} {
    lappend wrong "$name on $side"
  }
}
if {[llength $wrong]} {
  miss "[llength $wrong] pins on the wrong side, such as [lrange $wrong 0 4]"
} else {
  pass "pin sides"
}

# Macros: upright, pin edge toward logic, flush where they meet the core edge
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
proc blocked {x1 y1 x2 y2} {
  foreach other $::macros {
    set box [$other getBBox]
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} { return 1 }
  }
  set core $::core
  expr {$x1 < [$core xMin] || $x2 > [$core xMax]}
}
set faults {}
set reach [expr {round($macro_halo * $dbu) + 1}]
foreach inst $macros {
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  if {$orientation ni {R0 MY}} {
    lappend faults "[$inst getName] stands $orientation"
    continue
  }
  if {$orientation eq "R0"} {
    set probe [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set probe [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
  }
  if {[blocked {*}$probe]} {
    lappend faults "[$inst getName] faces a macro or the core edge"
  }
  foreach {edge gap} [list left [expr {[$box xMin] - [$core xMin]}] right [expr {[$core xMax] - [$box xMax]}] \
    bottom [expr {[$box yMin] - [$core yMin]}] top [expr {[$core yMax] - [$box yMax]}]] {
    if {$gap > 0 && $gap < round($row_height * 8 * $dbu)} {
      lappend faults "[$inst getName] stands [expr {$gap / double($dbu)}] um off the $edge core edge"
    }
  }
}
set sram_count [expr {$staging_banks + $lane_count + 3}]
if {[llength $macros] != $sram_count} {
  lappend faults "[llength $macros] SRAMs, not $sram_count"
}
if {[llength $faults]} {
  miss "[llength $faults] macro faults: [lrange $faults 0 4]"
} else {
  pass "$sram_count SRAMs upright, facing logic"
}

# Routing layers: signals on M1 to M7 in the settings and at the pins. scripts/check_layout.py
# holds the routed wires to it.
set top_signal [lindex [split $signal_layers -] end]
set too_high {}
if {[[[ord::get_db] getTech] findLayer $top_signal] eq "NULL" || [scan $top_signal M%d] > 7} {
  lappend too_high "settings route signals up to $top_signal"
}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[scan [[$box getTechLayer] getName] M%d] > 7} { lappend too_high [$term getName] }
    }
  }
}
if {[llength $too_high]} {
  miss "signals above M7: [lrange $too_high 0 4]"
} else {
  pass "signals on M7 and below"
}

# Scan chains: 16, within one flop of each other, every scan flop once, a lockup latch at
# each change of domain, and none ending on a synchronizer's first stage
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
    dict set domains $inst [clock_root [$inst findITerm CLK]]
  }
}
set firsts [synchronizer_pairs $flops $domains]
proc scan_output {net} {
  foreach term [$net getBTerms] {
    if {[string match scan_out* [$term getName]]} { return [$term getName] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      set found [scan_output [[[$iterm getInst] findITerm Y] getNet]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}
proc scan_loads {net} {
  lmap iterm [data_loads $net] {
    set master [[$iterm getInst] getMaster]
    expr {([string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "SI") ||
      ([string match DLL* [$master getName]] && [[$iterm getMTerm] getName] eq "D") ? $iterm : [continue]}
  }
}
set seen {}
set lengths {}
set faults {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set length 0
  set previous {}
  set latched 0
  while 1 {
    if {$net eq "NULL"} {
      lappend faults "chain $chain is open after $length flops"
      break
    }
    set next [scan_loads $net]
    if {![llength $next]} {
      set output [scan_output $net]
      if {$output ne "scan_out\[$chain\]"} {
        lappend faults "chain $chain ends after $length flops at '$output'"
      }
      break
    }
    if {[llength $next] > 1} {
      lappend faults "chain $chain forks after $length flops"
      break
    }
    set inst [[lindex $next 0] getInst]
    if {[string match DLL* [[$inst getMaster] getName]]} {
      set latched 1
      set net [[$inst findITerm Q] getNet]
      continue
    }
    if {[dict exists $seen $inst]} {
      lappend faults "[$inst getName] in two chains"
      break
    }
    dict set seen $inst 1
    if {$previous ne "" && [dict get $domains $previous] ne [dict get $domains $inst] && !$latched} {
      lappend faults "chain $chain changes domain at [$inst getName] without a lockup latch"
    }
    set latched 0
    set previous $inst
    set net [[$inst findITerm QN] getNet]
    incr length
  }
  lappend lengths $length
  if {$previous ne "" && [dict exists $firsts $previous]} {
    lappend faults "chain $chain ends on synchronizer stage [$previous getName]"
  }
}
if {[dict size $seen] != [llength $flops]} {
  lappend faults "[expr {[llength $flops] - [dict size $seen]}] of [llength $flops] scan flops in no chain"
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend faults "chain lengths $lengths"
}
if {[llength $faults]} {
  miss "[llength $faults] scan faults: [lrange $faults 0 4]"
} else {
  pass "16 chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
}

if {$misses} {
  puts "FLOORPLAN CHECK FAIL: $misses misses"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
