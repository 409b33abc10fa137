# Procedures that every layout stage shares

# Slow and fast corners, each with the SRAMs' typical view
proc read_corner_libraries {} {
  global libs
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib $libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

# A stage starts from the database of the one before it. Behind the clock tree, the SDC
# propagates the clocks and counts port budgets from the tree.
proc open_stage {previous {tree_built 0}} {
  global build_dir platform_dir dont_use
  set ::clock_tree_built $tree_built
  read_corner_libraries
  read_db $build_dir/$previous.odb
  if {$tree_built && [constraints_after_parasitics]} {
    set ::constraints_pending 1
  } else {
    read_sdc constraints/rxsec_func.sdc
  }
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use
}

# Behind the tree the SDC counts the port budgets from the register whose clock arrival is
# nearest the mean, and picks that register when it is read. Read before any parasitics,
# it picked by the cells' delays alone, a register whose arrival with wires was 13 ps
# early of sign-off's pick at SS (release 1.3's final layout), so the flow read the
# receive data's setup 13 ps better than sign-off and padded their hold at the tree.
# With constraints_after_parasitics set, a stage behind the tree reads the SDC once its
# wires are estimated or extracted, as sign-off and the hand-off sessions do. The SDC is
# read once a session, since an input delay with a reference pin cannot be replaced.
proc constraints_after_parasitics {} {
  expr {[info exists ::constraints_after_parasitics] && $::constraints_after_parasitics}
}
proc read_pending_constraints {} {
  if {[info exists ::constraints_pending] && $::constraints_pending} {
    read_sdc constraints/rxsec_func.sdc
    set ::constraints_pending 0
  }
}

# Each stage leaves a database, and a DEF for the open tools and sign-off
proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
}

# The core is the die's L less a margin, so its notch corner is the die's inner corner
# moved out by that margin.
proc core_area_um2 {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set margin [expr {[$core xMin] - [$die xMin]}]
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
      set notch [expr {([$core xMax] - $x + $margin) * double([$core yMax] - $y + $margin)}]
      return [expr {([$core dx] * double([$core dy]) - $notch) / ($dbu * $dbu)}]
    }
  }
  expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}
}

# Cells, area, Vt mix and timing of a placed stage, with one summary line for runs/
proc report_placed_design {stage} {
  global build_dir
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  set flops 0
  array set vt {R 0 L 0 SL 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[string match FILLER* [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      incr vt($flavour)
    }
    if {[string match SDF* [$master getName]]} {
      incr flops
    }
  }
  set core [core_area_um2]
  set utilization [expr {100 * ($cell_area + $macro_area) / $core}]

  set reports $build_dir/reports
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set tns [total_negative_slack -max]
  puts [format "FIGURES %s wns_ps=%.1f tns_ps=%.0f hold_ps=%.1f cells=%d flops=%d cell_area_um2=%.0f\
utilization_pct=%.1f rvt_pct=%.1f lvt_pct=%.1f slvt_pct=%.1f" $stage \
    $setup $tns $hold $cells $flops $cell_area $utilization \
    [expr {100.0 * $vt(R) / $cells}] [expr {100.0 * $vt(L) / $cells}] [expr {100.0 * $vt(SL) / $cells}]]
}

# Netlist tracing for the scan chains: clock domains and synchronizer stages
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

# The port that a clock pin is fed from, through buffers and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  error "no clock port found for [[$iterm getInst] getName]"
}

# What drives a data pin, through buffers: a port name, a flop or NULL
proc data_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [list port [[lindex $ports 0] getName]]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      return [list flop $inst]
    }
    if {![is_buffer $inst]} break
    set net [[$inst findITerm A] getNet]
  }
  return {none {}}
}

proc data_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend loads {*}[data_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}


# Synchronizers, as {first second} pairs of flops: a first stage takes a port or another
# domain's flop straight into D, and drives nothing but the D pin of its second stage, a
# flop of its own domain. Scan inputs are not counted as loads.
proc synchronizer_pairs {flops domains} {
  set pairs {}
  foreach inst $flops {
    lassign [data_source [$inst findITerm D]] kind source
    if {$kind eq "port"} {
      if {[string match scan_* $source]} continue
    } elseif {$kind ne "flop" || [dict get $domains $source] eq [dict get $domains $inst]} {
      continue
    }
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} continue
    set loads [lmap iterm [data_loads $net] { expr {[[$iterm getMTerm] getName] eq "SI" ? [continue] : $iterm} }]
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[[$load getMTerm] getName] ne "D" || ![string match SDF* [[$next getMaster] getName]]} continue
    if {[dict get $domains $next] ne [dict get $domains $inst]} continue
    dict set pairs $inst $next
  }
  return $pairs
}

# Guides are closed to cells outside their group. Before legalization, a cell that repair
# or the tree put inside a guide joins its group, and one that repair put outside its
# group's guide, on a long wire, leaves the group, so that neither is carried across the die.
proc settle_guides {} {
  set block [ord::get_db_block]
  set guides {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    if {$group eq ""} continue
    foreach box [$region getBoundaries] {
      lappend guides [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
  set joined 0
  set left 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    set home NULL
    foreach guide $guides {
      lassign $guide x1 y1 x2 y2 group
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        set home $group
        break
      }
    }
    set group [$inst getGroup]
    if {$group eq $home} continue
    if {$group ne "NULL"} {
      $group removeInst $inst
      incr left
    }
    if {$home ne "NULL"} {
      $home addInst $inst
      incr joined
    }
  }
  puts "guides: $joined cells joined a guide, $left left one"
}
