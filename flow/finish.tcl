# rxsec finish: fill, the final database and netlist, and timing on extracted wires

source flow/settings.tcl
source flow/common.tcl
set_thread_count $threads
open_stage eco 1
set reports $build_dir/reports

# Fill every gap in the rows. The taps stay where they are.
filler_placement $fill_cells
global_connect
check_placement

# The database and DEF are written before extraction, which drops the router's patches.
save_stage final
write_verilog -remove_cells $physical_cells $build_dir/final.v

# The kit has one set of extraction rules, so both corners read the same parasitics.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}
read_pending_constraints

foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $reports/final_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 20 -digits 1 > $reports/final_hold_$corner.rpt
  puts [format "FIGURES final_%s wns_ps=%.1f tns_ps=%.0f hold_ps=%.1f hold_tns_ps=%.0f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_clock_skew > $reports/final_skew.rpt
report_placed_design final

# Clock-pin slew, the worst over the corners, at every register, clock gate and SRAM
set worst 0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "FIGURES final_clock clock_pin_slew_ps=%.1f at %s" $worst $worst_pin]

# Checks for the layout check script: constraints, wiring, supplies and macros. An
# endpoint that check_setup lists but a set_max_delay bounds, as at the reset
# synchronizers, is constrained.
check_setup -verbose > $reports/final_check_setup.rpt
set unconstrained {}
set file [open $reports/final_check_setup.rpt]
set listing 0
foreach line [split [read $file] "\n"] {
  if {[string match Warning:* $line]} {
    set listing [string match "*unconstrained endpoint*" $line]
  } elseif {$listing && [string trim $line] ne ""} {
    set pin [string trim $line]
    if {![llength [find_timing_paths -to [get_pins $pin] -path_delay max]]} {
      lappend unconstrained $pin
    }
  }
}
close $file
set block [ord::get_db_block]
set core [$block getCoreArea]
set unrouted {}
set unpowered {}
set macro_faults {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      lappend unpowered "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY} || ![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM" ||
        [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend macro_faults [$inst getName]
    }
  }
}
set file [open $reports/final_layout_checks.rpt w]
foreach {name list} [list unrouted_nets $unrouted unconnected_supply_pins $unpowered macro_faults $macro_faults \
  unconstrained_endpoints $unconstrained] {
  puts $file "$name [llength $list] [lrange $list 0 9]"
}
close $file
