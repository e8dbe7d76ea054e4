# Global route, with timing repair on its parasitics at both corners
source flow/load.tcl
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]

# Layers. Signals end on M7, where the supply straps of M8 and M9 begin. M1
# holds the cell pins and rails, so routing starts on M2 as the platform's
# does. Clock nets keep to M4 and above, where the tree was estimated.
set top_layer [lindex $signal_layers end]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Capacity kept back for the detailed router, by layer. A first route at the
# platform's 0.25 on every layer overflowed only over the lane 0 and lane 1
# buffer macros, which block M1 to M4, so that M6 carries every horizontal
# wire across them. M6 therefore keeps back less. M2 and M3 hold the pin
# access and keep back more, and M5 and M7 are nearly empty either way.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.20

# Clock trunks take double spacing. Leaf nets, which end on the register
# pins, keep the default rule. The trunks keep the default width, because a
# double-width wire is not in the width table of M4 to M7, and where it meets
# a pin or via on M2 to M5 its outline is not a rectangle, which those layers
# forbid. The detailed router could not clear those markers.
create_ndr -name clock_trunk -width {*1} -spacing {*2}
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set trunk 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      set trunk 0
      break
    }
  }
  if {$trunk} {
    $net setNonDefaultRule $trunk_rule
    incr trunks
  }
}
puts "$trunks clock trunk nets on the double rule"

# The router's own usage table by layer goes to the congestion report, and
# any gcell still over capacity to the overflow report.
tee -file $stage_dir/congestion.rpt "global_route -congestion_report_file $stage_dir/overflow.rpt -congestion_iterations 50 -verbose"

# Setup at SS, then hold at FF, on global route parasitics. The port budgets
# count from the register nearest the mean clock arrival, which the
# constraints pick again once the wires are estimated.
estimate_parasitics -global_routing
read_constraints
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
# Slew is repaired with a 30% margin, and fanout to the flow's limit
# (flow/settings.tcl). The routed wires of run r20 gave the pins that this
# stage's estimate had over the limit up to 14% more slew than that
# estimate, and the kit update raises the capacitance of M1 to M3 by 10%.
# No wire length limit is set: a limit of 100 um, before routing and here,
# split 2,075 nets in run r21, and on the first route of run r23 it gave
# 1.3 times the negative setup slack and 1.7 times the hold endpoints of
# the same placement repair without it (scratch run).
# The reset bypass nets are constant in function, so a repair in the
# functional mode skips them, but in shift scan_mode drives them: a second
# repair takes them with scan_mode free.
set slew_margin_pct 30
proc stage_time {what} {
  puts "global route stage: $what at [clock format [clock seconds] -format %H:%M:%S]"
}
proc repair_slew {} {
  stage_time "slew repair"
  set_max_fanout $::repair_max_fanout [current_design]
  repair_design -slew_margin $::slew_margin_pct -max_utilization [expr {100 * $::max_utilization}]
  unset_case_analysis [get_ports scan_mode]
  repair_design -slew_margin $::slew_margin_pct -max_utilization [expr {100 * $::max_utilization}]
  set_case_analysis 0 [get_ports scan_mode]
}

# Hold before its repair: how many endpoints lie under the margin, and how
# many of them are RAM pins, which the tree clocks ahead of their registers.
proc report_hold_endpoints {} {
  set under 0
  set ram 0
  foreach pin [sta::endpoints] {
    if {[get_property $pin slack_min] < $::hold_margin_ps} {
      incr under
      set name [get_full_name $pin]
      set slash [string last / $name]
      if {$slash > 0} {
        set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
        if {$inst ne "NULL" && [[$inst getMaster] getName] eq $::ram_cell} {
          incr ram
        }
      }
    }
  }
  puts "hold endpoints under the margin: $under, of which at RAM pins: $ram"
}

proc repair_setup_hold {} {
  stage_time "setup repair"
  repair_timing -setup -setup_margin $::setup_margin_ps -max_utilization [expr {100 * $::max_utilization}] -repair_tns 100
  report_worst_slack -min -digits 1
  report_hold_endpoints
  report_checks -path_delay min -corner BC -group_path_count 3 -digits 1
  stage_time "hold repair"
  repair_timing -hold -hold_margin $::hold_margin_ps -max_utilization [expr {100 * $::max_utilization}]
}

# Legal rows again, and the nets that the repairs and the legalising touched
# routed again in the router's incremental mode. The router asks the timer
# for net slacks while it routes; with the parasitics taken from a global
# route that the moved cells have broken, each answer set the timer
# searching again (run r22, gdb). The parasitics are therefore estimated
# from the placement while it routes, and the callers estimate them from the
# new routes afterwards. The route must end with no overflow: once a route
# leaves some, every later repair on these parasitics runs the router's
# overflow rounds again for each cell that it adds (run r23, gdb), and its
# hold repair took an hour for 297 endpoints.
proc legalise_and_route {} {
  stage_time "legalising and incremental route"
  global_route -start_incremental
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  global_route -end_incremental -congestion_iterations 50 -congestion_report_file $::stage_dir/overflow_repair.rpt
  stage_time "incremental route done"
}

report_hold_endpoints
repair_slew
repair_setup_hold
legalise_and_route

# Legalizing and rerouting cost the first trial 13 ps of setup and 9 ps of
# hold, so the repair runs once more on the new routes.
estimate_parasitics -global_routing
repair_setup_hold
legalise_and_route

# Slew once more, last, on the routes as they are now. The timing repairs and
# the legalising above resize and move cells after the first slew repair, and
# no later stage adds a buffer: the swap stage after routing changes only a
# driver's flavour, which sharpens the driver's own edge but not the slope
# that a long resistive wire adds to it on the way to far loads.
# Legalising can move a new buffer away from its loads, so while pins remain
# over the limit on the new routes the repair runs again, three times at most.
# The slew repair buffers nets on critical paths too (in run r24 two BUFx16f
# on a lane's fetch pointer tree took its setup from +30.2 ps to -61.5 ps),
# so the timing repairs follow it in each round.
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -global_routing
  set over [sta::max_slew_violation_count]
  puts "last slew repair, round $round: $over pins over the limit"
  if {$round > 1 && $over == 0} {
    break
  }
  repair_slew
  repair_setup_hold
  legalise_and_route
}

# The kit has no antenna rules, so this finds nothing to do. It stays for a
# kit update that brings them.
repair_antennas
check_antennas

estimate_parasitics -global_routing

# Supply pins of the repair buffers
global_connect
write_db $stage_dir/$design.odb

# Guides for the congestion map
write_guides $stage_dir/$design.guide
set channel [open $stage_dir/dbu w]
puts $channel [$block getDbUnitsPerMicron]
close $channel

# Reports
report_checks -path_delay max -corner WC -group_path_count 10 -format full_clock_expanded -digits 1 > $stage_dir/setup.rpt
report_checks -path_delay min -corner BC -group_path_count 10 -format full_clock_expanded -digits 1 > $stage_dir/hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
