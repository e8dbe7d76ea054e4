# Gate-level netlist of the final database, without fill and taps. It is
# written in a session of its own, because the timer keeps the port names
# that it read with the database.
source flow/load.tcl
source flow/fill.tcl
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $stage_dir/$design.v
