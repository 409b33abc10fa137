# rxsec ECO: setup and hold repair on the routed design with extracted parasitics, and
# a new route of the nets that it touched

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads
open_stage route 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $build_dir/reports

# The kit has one set of extraction rules, so both corners read the same parasitics.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/eco.spef
}
read_pending_constraints
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "FIGURES eco_before wns_ps=%.1f tns_ps=%.0f hold_ps=%.1f" $setup [total_negative_slack -max] $hold]

# A routed design that meets timing goes on as it is.
if {$setup < $eco_setup_margin || $hold < $eco_hold_margin} {
  report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/eco_setup_before.rpt
  global_route -start_incremental
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
  settle_guides
  detailed_placement
  check_placement
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
  check_antennas -report_file $reports/route_antennas.rpt
}

save_stage eco
