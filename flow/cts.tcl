# rxsec clock trees, then setup and hold repair on the built trees

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads
open_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# Clock wires run on M5 and above, so estimate them with M5's resistance rather than the
# platform's mean over all layers, which is nearly three times as high.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder would put every SRAM on a macro tree of its own, clocked well apart
# from the registers that feed it. So the SRAMs leave the clock net while the tree is
# built, and each joins the tree of the same clock, gated or not, next to it afterwards.
# A staging bank has a clock gate of its own, so the gate's clock pin is the one that moves.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set hung {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set driver [driver_of $net]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]] && [llength [$net getITerms]] == 2} {
    set pin [[$driver getInst] findITerm CLK]
    set net [$pin getNet]
  }
  lappend hung [list $pin [$net getName]]
  $pin disconnect
}
puts "clock tree: [llength $hung] SRAM clock pins held off the tree"

# A guide with no free rows beside it leaves the tree no room for leaf buffers near its
# registers, and the legalizer pushes them to the guide's edge. A design can name such
# guides to be removed once placement has put their cells in place.
if {[info exists guides_opened_for_clock_tree]} {
  foreach region [$block getRegions] {
    if {[lsearch -exact $guides_opened_for_clock_tree [$region getName]] < 0} continue
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    puts "clock tree: guide [$region getName] removed"
    odb::dbRegion_destroy $region
  }
}

# Gates are not copied, so that each gated net keeps its name for the SRAMs behind it.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_slew $clock_max_slew -max_skew $clock_max_skew -no_gate_clones \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter

# Leaf nets: nets of tree buffers that drive register clock pins, by the net at the top of
# their buffer chain (the clock port's net, or a clock gate's output)
proc pin_location {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc chain_top {net} {
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
set leaves {}
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} continue
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers} {
    dict lappend leaves [chain_top $net] [list $driver {*}[pin_location $driver]]
  }
}

# Each SRAM is clocked from the net one level above its nearest leaf, so that its own
# driver stands in for the leaf buffer: a buffer of its own beside the clock pin, or for
# a staging bank its clock gate, made strong enough for the pin's 25 fF. A design can
# clock an SRAM one level higher still, where its read data start long paths.
set db [ord::get_db]
set buffer_master [$db findMaster $sram_clock_buffer]
set gate_master [$db findMaster $sram_clock_gate]
set count 0
foreach entry $hung {
  lassign $entry pin source
  lassign [pin_location $pin] x y
  set best {}
  if {[dict exists $leaves $source]} {
    foreach leaf [dict get $leaves $source] {
      lassign $leaf driver lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $driver $distance]
      }
    }
  }
  if {$best eq ""} {
    error "no leaf of $source for [[$pin getInst] getName]"
  }
  lassign $best driver distance
  set net [[[$driver getInst] findITerm A] getNet]
  set inst [$pin getInst]
  if {[info exists srams_clocked_early] && [lsearch -exact $srams_clocked_early [$inst getName]] >= 0} {
    set upper [driver_of $net]
    if {$upper ne "NULL" && [is_buffer [$upper getInst]]} {
      set net [[[$upper getInst] findITerm A] getNet]
    }
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    [$inst findITerm CLK] connect $net
  } else {
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$count]
    [$buffer findITerm A] connect $net
    set local [odb::dbNet_create $block sram_clock_$count]
    $local setSigType CLOCK
    [$buffer findITerm Y] connect $local
    $pin connect $local
    set box [$inst getBBox]
    set side [expr {[$inst getOrient] eq "MY" ? [$box xMax] + round($macro_halo * $dbu) : [$box xMin] - round($macro_halo * $dbu) - [$buffer_master getWidth]}]
    $buffer setLocation $side [expr {min($y, [$box yMax] - round(2 * $row_height * $dbu))}]
    $buffer setPlacementStatus PLACED
    incr count
  }
  puts [format "clock tree: %s/%s from %s (under %s), %.1f um from the leaf" [$inst getName] \
    [[$pin getMTerm] getName] [$net getName] $source [expr {$distance / double($dbu)}]]
}

# Port budgets now count from the built tree
set ::clock_tree_built 1
if {[constraints_after_parasitics]} {
  estimate_parasitics -placement
  read_sdc constraints/rxsec_func.sdc
} else {
  read_sdc constraints/rxsec_func.sdc
}
estimate_parasitics -placement
set reports $build_dir/reports
report_clock_skew > $reports/cts_skew.rpt
report_clock_latency > $reports/cts_latency.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/cts_setup_before_repair.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/cts_hold_before_repair.rpt
puts [format "clock tree: before repair, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# Setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
settle_guides
detailed_placement
check_placement

save_stage cts
report_placed_design cts
