# rxsec routing: global route, repair on its wires, then detailed route

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads
open_stage cts 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_wire_rc -clock -layer M5
set reports $build_dir/reports

# Global route, which must end without overflow
global_route -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
read_pending_constraints

# Repair on the global routes, each followed by legalization and a new route of the
# nets that moved
repair_design
global_route -start_incremental
settle_guides
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
settle_guides
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_timing.rpt

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/grt_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/grt_hold.rpt
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "FIGURES grt wns_ps=%.1f tns_ps=%.0f hold_ps=%.1f" $setup [total_negative_slack -max] $hold]
save_stage grt

# A floorplan study ends at global route (GLOBAL_ROUTE_ONLY)
if {[info exists ::env(GLOBAL_ROUTE_ONLY)]} {
  exit 0
}

# Detailed routing takes most of the run, so it starts only when global-route timing
# is near closure. The rest is left to the ECO stage.
if {$setup < $route_setup_floor || $hold < $route_hold_floor} {
  puts [format "ROUTE STOP: setup %.1f ps and hold %.1f ps at global route, floors %.1f and %.1f ps" \
    $setup $hold $route_setup_floor $route_hold_floor]
  exit 1
}

# Detailed route. The kit's LEF has no antenna rules, so the antenna check after it
# should find nothing to repair.
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/route_antennas.rpt

save_stage route
