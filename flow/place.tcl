# Placement: electrical repair, legal placement and timing repair at both corners
source flow/load.tcl
read_constraints

# The tree will clock each RAM ahead of its flops, by at least 45 ps at FF
# and about 80 at SS. Until the tree exists that lead is modelled on the RAM
# clock pins, so that placement neither buffers hold paths that the lead
# covers nor hides the setup that it costs the write paths.
set ram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $ram_cell"] -filter "name == clk"]
set_clock_latency -min -80 $ram_clock_pins
set_clock_latency -max -45 $ram_clock_pins

estimate_parasitics -placement

# Slew, capacitance and fanout
set_max_fanout $repair_max_fanout [current_design]
repair_design -max_utilization [expr {100 * $max_utilization}]

# Legal rows
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Setup at SS, then hold at FF
repair_timing -setup -setup_margin $setup_margin_ps -max_utilization [expr {100 * $max_utilization}] -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_ps -max_utilization [expr {100 * $max_utilization}]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $stage_dir/$design.odb

# Reports
report_checks -path_delay max -corner WC -group_path_count 10 -format full_clock_expanded -digits 1 > $stage_dir/setup.rpt
report_checks -path_delay min -corner BC -group_path_count 10 -format full_clock_expanded -digits 1 > $stage_dir/hold.rpt
report_checks -path_delay max -corner WC -group_path_count 100 -format end > $stage_dir/setup_endpoints.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
