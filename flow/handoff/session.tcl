# Loading the routed block as sign-off times it: one corner, its parasitics, clocks propagated

source flow/settings.tcl
set handoff_dir $::env(HANDOFF_DIR)
set layout_dir $::env(LAYOUT_DIR)
set_thread_count $threads

proc corner_libraries {corner} {
  global handoff_dir
  set file [open $handoff_dir/libs/$corner.list]
  set libs [split [string trim [read $file]] \n]
  close $file
  return $libs
}

# The SDC's port budgets count from the mean clock arrival, so the parasitics go in
# before it. They are read again behind it, because a load that the SDC sets after an
# arrival was asked for is timed wrongly until then.
proc open_block {corner spef sdc} {
  global layout_dir
  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }
  read_db $layout_dir/final.odb
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  read_spef $spef
}

# The die's outline as {x y} points in microns, and its area
proc die_outline {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lmap point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
  }
}

proc polygon_area {points} {
  set sum 0.0
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] x1 y1
    lassign [lindex $points [expr {($i + 1) % $count}]] x2 y2
    set sum [expr {$sum + $x1 * $y2 - $x2 * $y1}]
  }
  expr {abs($sum) / 2.0}
}

# Text files of the views carry no tool banner, only a header of our own.
proc drop_banner {text} {
  regsub -all -line {^\s*(/\*|#)?\s*generated-by:[^\n]*\n} $text {} text
  regsub -all -line {^# libraries:[^\n]*\n} $text {} text
  return $text
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_text {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}
