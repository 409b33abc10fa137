# The routed block at one corner with the functional SDC view: port slack for the
# wrapper check, and each cell's leakage and setup slack for the Vt-mix report

source flow/handoff/session.tcl
set corner $::env(CORNER)
set out_dir $::env(TIMING_DIR)
file mkdir $out_dir

# The SDC view with each clock's reference register set to the one that sign-off took
# at this corner, so that port slack is read against the same register. Without sign-off's
# registers the view keeps its own.
set text [read_text $::env(SDC_FILE)]
set references $::env(REFERENCE_PINS)
if {![llength $references]} {
  foreach {match clock pin} [regexp -all -inline {get_clocks \{(\S+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]*)\}} $text] {
    if {![dict exists $references $clock]} {
      dict set references $clock $pin
    }
  }
}
foreach {clock pin} $references {
  set views [lsort -unique [lmap {match found} [regexp -all -inline \
    "get_clocks \\{$clock\\}\\]\[^\n\]*-reference_pin \\\[get_pins \\{(\[^\}\]*)\\}" $text] { set found }]]
  if {[llength $views] != 1} {
    error "the SDC view names [llength $views] reference registers for $clock"
  }
  set text [string map [list "{[lindex $views 0]}" "{$pin}"] $text]
}
write_text $out_dir/${corner}_func.sdc $text
open_block $corner $::env(SPEF_FILE) $out_dir/${corner}_func.sdc

set facts [open $out_dir/$corner.tsv w]
puts $facts "corner\t$corner"
puts $facts "worst\tmax\t[worst_slack -max]"
puts $facts "worst\tmin\t[worst_slack -min]"

# Port paths. The resets are bounded by set_max_delay alone and stay out.
set resets {rst_n reg_rst_n}
set data_inputs [lmap port [all_inputs] {
  if {[get_name $port] in [concat $resets clk reg_clk]} continue
  set port
}]
foreach side {max min} {
  foreach kind {input output} {
    if {$kind eq "input"} {
      set paths [find_timing_paths -from $data_inputs -path_delay $side -group_path_count 1]
    } else {
      set paths [find_timing_paths -to [all_outputs] -path_delay $side -group_path_count 1]
    }
    foreach path $paths {
      puts $facts [join [list port $kind $side [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
    }
  }
}

# Early and late clock arrival at the registers that sign-off took as each clock's
# reference at this corner
foreach {clock pin} $references {
  set reference [get_pins $pin]
  puts $facts [join [list reference $clock $pin [get_property $reference arrival_min_rise] \
    [get_property $reference arrival_max_rise]] \t]
}
close $facts

# Buffers, inverters and clock gates from the clock ports to the registers
proc clock_tree_cells {} {
  set block [ord::get_db_block]
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend nets [[$block findBTerm [get_full_name $source]] getNet]
    }
  }
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [string map {\\ {}} [$inst getName]]
      if {![$iterm isInputSignal] || [dict exists $found $name]} continue
      if {[regexp {^(BUF|INV|HB|CKINV|ICG)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] in {A CLK}} {
        dict set found $name 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Cells of logic, with their worst setup slack through any output
set tree [clock_tree_cells]
set cells {}
set rows [open $out_dir/${corner}_cells.tsv w]
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  lappend cells $inst
  set slack inf
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set value [get_property $pin slack_max]
    if {[string is double -strict $value] && $value < 1e20 && ($slack eq "inf" || $value < $slack)} {
      set slack $value
    }
  }
  set name [get_full_name $inst]
  puts $rows [join [list $name $master [get_property $inst area] $slack [dict exists $tree [string map {\\ {}} $name]]] \t]
}
close $rows
report_power -instances $cells -format json -digits 6 > $out_dir/${corner}_power.json
report_power -digits 6 > $out_dir/${corner}_power.rpt
puts "block timing $corner: [llength $cells] cells, setup [worst_slack -max] ps, hold [worst_slack -min] ps"
