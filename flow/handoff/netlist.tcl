# Netlist of the final layout with the fill and tap cells, which the flow's netlist leaves out

source flow/handoff/session.tcl
read_db $layout_dir/final.odb
write_verilog $handoff_dir/${design}_physical.v
