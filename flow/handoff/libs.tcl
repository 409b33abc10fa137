# Liberty lists of the sign-off corners for the hand-off sessions, one file a corner

source flow/settings.tcl
set out_dir $::env(HANDOFF_DIR)/libs
file mkdir $out_dir

# An ICG whose ENA or SE is held at 1 passes no rising edge in the timer, because the
# condition on its falling-only arc disables the default arc. Sign-off times through such
# gates with the condition taken off, so the views read the same mended copies.
proc mended_copy {lib} {
  global out_dir
  set file [open $lib]
  set text [read $file]
  close $file
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$count == 0} {
    return $lib
  }
  set copy $out_dir/[file tail $lib]
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  puts "$copy: $count clock-gate arcs mended"
  return $copy
}

# The flow reads SS and FF; TT is the same set of files at the typical corner.
foreach corner {SS TT FF} {
  set list {}
  foreach lib [string map [list _SS_ _${corner}_] $libs(slow)] {
    if {![file exists $lib]} {
      error "no library $lib"
    }
    if {[string match *_SEQ_* [file tail $lib]]} {
      set lib [mended_copy $lib]
    }
    lappend list $lib
  }
  set file [open $out_dir/$corner.list w]
  puts $file [join $list \n]
  close $file
}
