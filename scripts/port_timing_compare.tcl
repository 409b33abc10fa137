# The flow's slack on sign-off's port paths. For every endpoint whose worst path in
# sign-off's timing facts (sta.tsv of the func mode at SS and FF) starts at a stream
# input port, the flow's slack from that port to that endpoint, setup at the slow corner
# and hold at the fast one, on the final database and the flow's own extraction.
# ORDER=sdc_first reads the SDC before the parasitics, as the stages did up to release
# 1.3; any other value after them. Writes side, start, end, sign-off slack and flow slack
# (ps) as tab-separated lines to OUT. Environment: BUILD_DIR, FLOW_SETTINGS, ORDER, SO
# (sign-off's timing/func folder), OUT. Run by the layout tool from the project's root.
source flow/settings.tcl
source flow/common.tcl
set_thread_count 4
set ::clock_tree_built 1
read_corner_libraries
read_db $build_dir/final.odb
source $platform_dir/setRC.tcl
set order $::env(ORDER)
if {$order eq "sdc_first"} { read_sdc constraints/rxsec_func.sdc }
foreach corner {slow fast} { read_spef -corner $corner $build_dir/final.spef }
if {$order ne "sdc_first"} { read_sdc constraints/rxsec_func.sdc }
set out [open $::env(OUT) w]
foreach {tsv side corner} [list $::env(SO)/SS/sta.tsv max slow $::env(SO)/FF/sta.tsv min fast] {
  set f [open $tsv]
  while {[gets $f line] >= 0} {
    set w [split $line \t]
    if {[lindex $w 0] ne "slack" || [lindex $w 1] ne $side} continue
    set end [lindex $w 5]; set start [lindex $w 6]
    if {![regexp {^(rx_|pt_tready|desc_ready)} $start]} continue
    set paths [sta::find_timing_paths -from [get_ports $start] -to [get_pins $end] -path_delay $side -corner $corner -group_path_count 1]
    set flow [expr {[llength $paths] ? [[lindex $paths 0] slack] * 1e12 : "none"}]
    puts $out [format "%s\t%s\t%s\t%.1f\t%s" $side $start $end [expr {[lindex $w 4] * 1000}] $flow]
  }
  close $f
}
close $out
