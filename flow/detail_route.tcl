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

# The router's workers each keep their design-rule checker's data (every
# shape within 2 um of the worker's box) until the last worker of their batch
# is done, and a batch holds a quarter of the die: at the router's own clip
# of 7 gcells (4 um) each worker checks four times its own area, and its
# first pass took about 45 GB on this block, whatever the thread count. The
# passes that route every net (the first three) therefore run on clips of 14
# gcells, whose checker data is half as much. The passes that repair
# markers, which build workers only where markers lie, keep the router's clip
# of 7. In run r20 the first three passes peaked at 31,975 MB by the
# router's count, and the first repair pass, after 7,181 markers, at
# 38,357 MB. Each pass is one step of the router, with the costs, offsets
# and ripup modes of the router's own schedule for passes 0 to 14 (shape
# cost 8, marker cost 32). The router's own schedule would widen the repair clips
# after congested passes from pass 8 on; these steps keep them at 7. The
# route stops after pass 14, or earlier once no marker is left. What it
# leaves stands in the marker report and in sign-off's routing and DRC
# checks.
set_thread_count 14
set shape_cost 8
set marker_cost 32
set passes {}
# size offset maze_iterations drc_cost marker_cost fixed_shape_cost decay ripup_mode follow_guide
# (ripup mode 1 routes every net, 0 the nets of markers)
foreach {offset marker} [list 0 0 -4 $shape_cost -10 $shape_cost] {
  lappend passes [list 14 $offset 3 $shape_cost $marker $shape_cost 0.95 1 1]
}
foreach offset {0 -1 -2 -3 -4 -5 -6} {
  lappend passes [list 7 $offset 8 $shape_cost $marker_cost [expr {2 * $shape_cost}] 0.95 0 0]
}
foreach offset {0 -1 -2 -3 -4} {
  lappend passes [list 7 $offset 8 [expr {2 * $shape_cost}] $marker_cost [expr {3 * $shape_cost}] 0.95 0 0]
}
detailed_route -output_drc $stage_dir/drc.rpt -drc_report_iter_step 1 -verbose 1 -single_step_dr
foreach pass $passes {
  drt::step_dr {*}$pass
  set markers [detailed_route_num_drvs]
  puts "route pass {$pass}: $markers markers"
  if {$markers == 0} break
}
drt::step_end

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
