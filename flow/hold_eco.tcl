# Hold repair by buffers on the routed database, timed on its extracted wires
#
# The swap stage mends hold by threshold flavour, which keeps every wire. It
# cannot reach a hold path that has no cell between two registers, such as a
# scan stitch from a register of a lane's gated clock tree to one of the
# register tree, whose clock arrives later (run r17: -20.6 ps at FF). Here
# the resizer puts hold buffers on the endpoints that miss the margin at
# either corner, without taking setup under its floor. The new cells are
# legalized with every other cell locked, and only the nets whose pins
# changed or moved, and the nets crossing the new cells, lose their wires and
# are routed again, with every other net held (flow/eco_route.tcl). With no
# endpoint under the margin, the stage writes the database unchanged and
# routes nothing.
#
# STAGE_INPUT is the swap stage's database and STAGE_DIR/routed.spef its
# extraction, made in a session of its own (flow/extract_db.tcl), since
# extraction drops the router's patch rectangles from the database in memory.
source flow/load.tcl
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
set top_layer [lindex $signal_layers end]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

source flow/extract.tcl
source flow/eco_route.tcl

# The margin leaves room for the difference between this timer on the flow's
# extraction and sign-off's (run r14's trial: +1.65 ps here, +0.5 ps at
# sign-off) and for the new nets, which are timed without wires until they
# are routed. The setup floor is the swap stage's.
set hold_eco_margin_ps 6
set hold_eco_setup_floor_ps 10

proc report_stage {label} {
  puts "== $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_tns -min -digits 1
}

# Endpoints under the margin at either corner, by name
proc short_endpoints {} {
  set found [dict create]
  foreach corner {BC WC} {
    foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 10000 \
                        -endpoint_path_count 1 -slack_max $::hold_eco_margin_ps] {
      if {[$path_end slack] >= $::hold_eco_margin_ps * 1e-12} continue
      set pin [$path_end pin]
      set name [get_full_name $pin]
      set slack [$path_end slack]
      if {![dict exists $found $name] || $slack < [dict get $found $name]} {
        dict set found $name $slack
      }
    }
  }
  return $found
}

# The port budgets count from the register nearest the mean clock arrival,
# picked again on the extracted wires; the SPEF is read again after them.
foreach corner $corner_names {
  read_spef -corner $corner $stage_dir/routed.spef
}
read_constraints
foreach corner $corner_names {
  read_spef -corner $corner $stage_dir/routed.spef
}
report_stage "swapped, extracted"
report_checks -path_delay min -corner BC -group_path_count 10 -format full_clock_expanded -digits 1 > $stage_dir/hold_before.rpt

set short [short_endpoints]
set channel [open $stage_dir/short_endpoints.rpt w]
puts $channel "# endpoint worst_hold_slack_ps (under $hold_eco_margin_ps ps at SS or FF, before the stage)"
dict for {name slack} $short {
  puts $channel "$name [format %.1f [expr {$slack * 1e12}]]"
}
close $channel
puts "[dict size $short] endpoints under the hold margin of $hold_eco_margin_ps ps"

set instances_before [dict create]
foreach inst [$block getInsts] {
  dict set instances_before [$inst getName] 1
}

if {[dict size $short]} {
  eco_begin
  repair_timing -hold -hold_margin $hold_eco_margin_ps -setup_margin $hold_eco_setup_floor_ps \
    -max_utilization [expr {100 * $max_utilization}]
  report_stage "buffered, before legalizing"
  eco_legalize
  eco_route $stage_dir 14 4 1
  source flow/fill.tcl
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
}

# Every cell that the stage added, with its place
set units [$block getDbUnitsPerMicron]
set added 0
set channel [open $stage_dir/hold_buffers.rpt w]
puts $channel "# instance cell x_um y_um output_net (added by flow/hold_eco.tcl)"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $instances_before $name]} continue
  set master [$inst getMaster]
  if {[$master isFiller] || [string match DECAP* [$master getName]]} continue
  lassign [$inst getLocation] x y
  set out ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set out [[$iterm getNet] getName]
    }
  }
  puts $channel [format "%s %s %.3f %.3f %s" $name [$master getName] [expr {double($x) / $units}] \
                   [expr {double($y) / $units}] $out]
  incr added
}
close $channel
puts "$added hold buffers added"

# The database is written before extraction, which drops the patch
# rectangles.
write_db $stage_dir/$design.odb
if {[dict size $short]} {
  extract $stage_dir/$design.spef
}
report_stage "hold stage, extracted"
report_checks -path_delay max -corner WC -group_path_count 10 -format full_clock_expanded -digits 1 > $stage_dir/setup.rpt
report_checks -path_delay min -corner BC -group_path_count 10 -format full_clock_expanded -digits 1 > $stage_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_design_area
