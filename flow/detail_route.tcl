# Detailed route on the global route's guides
source flow/load.tcl
set ::clock_tree_built 1
read_constraints

set top_layer [lindex $signal_layers end]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Fillers and decaps go in before the router, which then keeps its wires and
# vias clear of the decaps' M1 shapes.
source flow/fill.tcl
filler_placement $fill_cells
check_placement -verbose
global_connect

# The router's first pass is most of the flow's time. Its memory hardly
# depends on the thread count (37 GB at 8 threads and at 6, halfway through
# that pass), so it takes 14 threads and must run alone.
set_thread_count 14

# The router reports its markers after every pass, so that the kinds of
# violation that hold up convergence can be read while it runs. The first
# seven passes take about two and a half hours at 14 threads and the later
# ones a few minutes each. It stops after pass 14, or earlier once no marker
# is left. What it leaves stands in the marker report and in sign-off's
# routing and DRC checks.
detailed_route -output_drc $stage_dir/drc.rpt -drc_report_iter_step 1 -droute_end_iter 14 -verbose 1

# The kit has no antenna rules, so this finds nothing. It stays for a kit
# update that brings them.
if {[repair_antennas]} {
  detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter 6 -verbose 1
}
check_antennas -report_file $stage_dir/antenna.rpt

write_db $stage_dir/$design.odb

# Timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_checks -path_delay max -corner WC -group_path_count 10 -format full_clock_expanded -digits 1 > $stage_dir/setup.rpt
report_checks -path_delay min -corner BC -group_path_count 10 -format full_clock_expanded -digits 1 > $stage_dir/hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
