# One mode's constraints with every value resolved on the routed block, all corners loaded

source flow/handoff/session.tcl
set mode $::env(MODE)
set corners {SS TT FF}

define_corners {*}$corners
foreach corner $corners {
  foreach lib [corner_libraries $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $layout_dir/final.odb
foreach corner $corners {
  read_spef -corner $corner $handoff_dir/${design}_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $handoff_dir/work/${design}_$mode.sdc

set text [drop_banner [read_text $handoff_dir/work/${design}_$mode.sdc]]

# Driving cells come out naming the first corner's library, so each corner would see the
# slow buffer. Without the name, every corner takes its own, as the source SDC does. The
# SRAM derates come out once for each corner's copy of the same library.
regsub -all {set_driving_cell -library \S+ } $text {set_driving_cell } text
set seen {}
set lines {}
foreach line [split $text \n] {
  if {[string match set_timing_derate* $line]} {
    if {[dict exists $seen $line]} continue
    dict set seen $line 1
  }
  lappend lines $line
}
set text [join $lines \n]
if {[regexp -line {^\s*(source|at_mean_arrival|mean_clock_arrival)\M} $text line]} {
  error "the written SDC still needs a helper: $line"
}

# The port budgets name the register nearest the clock's mean arrival over all three
# corners. Sign-off picks one for each corner, so the pins can differ from its own.
set references [lsort -unique [lmap {match pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]*)\}\]} $text] { set pin }]]
set header "# $design, $mode mode: [file tail $::env(SDC_FILE)] with its values resolved on the final layout\n"
append header "# Units: ps, fF. Port budgets count from the clock's arrival at these registers:\n"
foreach reference $references {
  append header "#   $reference\n"
}
write_text $handoff_dir/${design}_$mode.sdc $header$text
puts "SDC $mode: [llength [split $text \n]] lines, [llength $references] reference registers"
