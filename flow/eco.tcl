# Kit update ECO on the routed database
source flow/load.tcl
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set top_layer [lindex $signal_layers end]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Raised wire capacitance. The clock estimate is taken again from its layer,
# because the platform's settings replace it.
source $::env(ECO_LAYER_RC)
set_wire_rc -clock -layer $clock_wire_layer
set extraction_rules $::env(ECO_RULES)
source flow/extract.tcl
source flow/eco_route.tcl

# Banned cells
set banned [dict create]
set channel [open $::env(ECO_BANNED)]
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    dict set banned $line 1
  }
}
close $channel
if {[dict size $banned] == 0} {
  utl::error FLOW 60 "$::env(ECO_BANNED) lists no cell"
}
set loaded {}
foreach name [dict keys $banned] {
  if {[llength [get_lib_cells -quiet $name]]} {
    lappend loaded $name
  }
}
if {[llength $loaded]} {
  set_dont_use $loaded
}
puts "[dict size $banned] banned cells, [llength $loaded] of them in the loaded Liberty and set dont_use"

proc banned_instances {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $::banned $master]} {
      dict lappend found $master $inst
    }
  }
  return $found
}

proc count_by_cell {found} {
  set words {}
  dict for {master insts} $found {
    lappend words "$master [llength $insts]"
  }
  return [expr {[llength $words] ? [join $words ", "] : "none"}]
}

# Slack, slew and capacitance, at SS for setup and FF for hold
set figures [dict create]
proc report_state {label} {
  set slow [sta::find_scene WC]
  set fast [sta::find_scene BC]
  set values [list \
    "setup WC" [sta::format_time [sta::worst_slack_scene $slow max] 1] \
    "tns WC" [sta::format_time [sta::total_negative_slack_scene_cmd $slow max] 1] \
    "hold BC" [sta::format_time [sta::worst_slack_scene $fast min] 1] \
    "tns BC" [sta::format_time [sta::total_negative_slack_scene_cmd $fast min] 1] \
    "slew violations" [sta::max_slew_violation_count] \
    "capacitance violations" [sta::max_capacitance_violation_count]]
  dict set ::figures $label $values
  puts "== $label: [join [lmap {key value} $values {string cat $key " " $value}] {, }]"
  report_check_types -max_slew -max_capacitance -violators
}

# The port budgets' reference register is picked again on the extracted
# wires, and the SPEF read again after the constraints. The frozen database
# was extracted in a session of its own (flow/extract_db.tcl), since
# extraction here would drop the router's patch rectangles from the database
# that this stage writes.
foreach corner $corner_names {
  read_spef -corner $corner $stage_dir/routed.spef
}
read_constraints
foreach corner $corner_names {
  read_spef -corner $corner $stage_dir/routed.spef
}
file delete $stage_dir/routed.spef
report_state "routed, raised capacitance"
report_checks -path_delay max -scenes WC -group_path_count 5 -format full_clock_expanded -digits 1 > $stage_dir/setup_before.rpt
report_checks -path_delay min -scenes BC -group_path_count 5 -format full_clock_expanded -digits 1 > $stage_dir/hold_before.rpt

set banned_before [banned_instances]
puts "banned instances before the ECO: [count_by_cell $banned_before]"

# With no banned instance, this stage changes nothing: the fill stays, and no
# net is routed. The timing repair under the raised capacitance is the swap
# stage's, which follows (flow/vt_swap.tcl), and which changes no wire.
set edits [expr {[dict size $banned_before] > 0}]

# Placement before the edits, with the fill taken out
if {$edits} {
  eco_begin
} else {
  set eco_before [eco_snapshot]
}
lassign $eco_before before pins_before
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
}

# A replacement keeps the replaced cell's threshold flavour where the flow
# loads it, else takes the flow's first.
proc flavour_of {master_name} {
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $master_name -> vt] || $vt ni $::vt_flavours} {
    return $::primary_vt
  }
  return $vt
}

proc usable {master_name} {
  if {[$::db findMaster $master_name] eq "NULL" || [dict exists $::banned $master_name]} {
    return 0
  }
  if {![llength [get_lib_cells -quiet $master_name]]} {
    return 0
  }
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $master_name]} {
      return 0
    }
  }
  return 1
}

proc drive_of {drive} {
  regexp {^x([0-9p]+)} $drive -> digits
  return [string map {p .} $digits]
}

# A banned buffer or inverter takes the same cell in LVT, else the next
# larger drive of its family in LVT, else the smallest usable plain buffer
# or inverter. Hold buffers (HB) are barred in every flavour by the flow, so
# they end up as BUFx2.
proc buffer_replacement {master_name} {
  if {![regexp {^([A-Z]+[0-9]*?)(x[0-9p]+[a-z]*)_ASAP7_75t_[A-Z]+$} $master_name -> family drive]} {
    return ""
  }
  set candidates [list ${family}${drive}_ASAP7_75t_$::primary_vt]
  set larger {}
  foreach lib [$::db getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[regexp {^([A-Z]+[0-9]*?)(x[0-9p]+[a-z]*)_ASAP7_75t_([A-Z]+)$} $name -> other_family other_drive vt]
          && $other_family eq $family && $vt eq $::primary_vt && [drive_of $other_drive] > [drive_of $drive]} {
        lappend larger [list [drive_of $other_drive] $name]
      }
    }
  }
  foreach entry [lsort -real -index 0 $larger] {
    lappend candidates [lindex $entry 1]
  }
  if {[string match *INV* $family]} {
    lappend candidates INVx1_ASAP7_75t_$::primary_vt INVx2_ASAP7_75t_$::primary_vt
  } else {
    lappend candidates BUFx2_ASAP7_75t_$::primary_vt BUFx3_ASAP7_75t_$::primary_vt
  }
  foreach candidate $candidates {
    if {[usable $candidate]} {
      return $candidate
    }
  }
  return ""
}

# Three-group gates are split by their groups. The A and B groups go to a
# two-group gate, the C group to a three-input gate, and a two-input gate
# joins them, so AO333 = OR2(AO33(A, B), AND3(C)) and
# OAI333 = NAND2(OA33(A, B), OR3(C)).
array set split_cells {
  AO333 {AO33x2 AND3x1 OR2x2}
  AOI333 {AO33x2 AND3x1 NOR2x1}
  OA333 {OA33x2 OR3x1 AND2x2}
  OAI333 {OA33x2 OR3x1 NAND2x1}
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLOW 61 "[[$inst getMaster] getName] has no pin $pin"
  }
  $iterm connect $net
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    utl::error FLOW 62 "net $name exists already"
  }
  return [odb::dbNet_create $::block $name]
}

proc new_inst {master_name name x y orient} {
  if {[$::block findInst $name] ne "NULL"} {
    utl::error FLOW 63 "instance $name exists already"
  }
  set master [$::db findMaster $master_name]
  set inst [odb::dbInst_create $::block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# A buffer or inverter is built again under its own name rather than swapped,
# because the timer's swap crashes on a cell that has no Liberty loaded, as an
# SLVT cell in this flow.
proc rebuild {inst master_name} {
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set new [new_inst $master_name $name $x $y $orient]
  dict for {pin net} $nets {
    connect $new $pin $net
  }
  return $name
}

proc split_gate {inst family} {
  set name [$inst getName]
  set vt [flavour_of [[$inst getMaster] getName]]
  lassign $::split_cells($family) pair_cell triple_cell join_cell
  set masters {}
  foreach cell [list $pair_cell $triple_cell $join_cell] {
    set master_name ${cell}_ASAP7_75t_$vt
    if {![usable $master_name]} {
      utl::error FLOW 64 "$name: $master_name is not usable for the split of $family"
    }
    lappend masters $master_name
  }
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  foreach pin {A1 A2 A3 B1 B2 B3 C1 C2 C3 Y} {
    if {![dict exists $nets $pin] || [dict get $nets $pin] eq "NULL"} {
      utl::error FLOW 65 "$name: pin $pin is not connected"
    }
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  # The new cells start side by side at the old place, and legalizing spreads them.
  set pair [new_inst [lindex $masters 0] ${name}_split_ab $x $y $orient]
  set x [expr {$x + [[$pair getMaster] getWidth]}]
  set triple [new_inst [lindex $masters 1] ${name}_split_c $x $y $orient]
  set x [expr {$x + [[$triple getMaster] getWidth]}]
  set join [new_inst [lindex $masters 2] ${name}_split_y $x $y $orient]
  set pair_net [new_net ${name}_split_ab]
  set triple_net [new_net ${name}_split_c]
  foreach pin {A1 A2 A3 B1 B2 B3} {
    connect $pair $pin [dict get $nets $pin]
  }
  connect $pair Y $pair_net
  foreach pin {A B C} group_pin {C1 C2 C3} {
    connect $triple $pin [dict get $nets $group_pin]
  }
  connect $triple Y $triple_net
  connect $join A $pair_net
  connect $join B $triple_net
  connect $join Y [dict get $nets Y]
  return [list [$pair getName] [$triple getName] [$join getName]]
}

# Replacement of every banned instance
set kit_changes [dict create]
dict for {master_name insts} $banned_before {
  if {[regexp {^(AO333|AOI333|OA333|OAI333)x[0-9p]+_ASAP7_75t_[A-Z]+$} $master_name -> family]} {
    foreach inst $insts {
      dict set kit_changes [$inst getName] 1
      foreach name [split_gate $inst $family] {
        dict set kit_changes $name 1
      }
    }
    continue
  }
  set replacement [buffer_replacement $master_name]
  if {$replacement eq ""} {
    utl::error FLOW 66 "no replacement for the banned cell $master_name"
  }
  foreach inst $insts {
    dict set kit_changes [rebuild $inst $replacement] 1
  }
  puts "$master_name replaced by $replacement on [llength $insts] instances"
}

# New cells legal, with every unchanged cell locked
if {$edits} {
  report_state "banned cells replaced, before legalizing"
  eco_legalize
}

# Macros are frozen.
dict for {name place} $macros {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLOW 67 "macro $name is gone"
  }
  if {[list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne $place} {
    utl::error FLOW 68 "macro $name moved"
  }
}

# ECO report: every instance added, removed, resized or moved
proc microns {value} {
  return [format %.3f [expr {double($value) / $::units}]]
}
set rows {}
set changed [dict create]
set now [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  dict set now $name $place
  if {[dict exists $before $name]} {
    set old [dict get $before $name]
    if {$place eq $old} continue
    set kind [expr {[lindex $old 0] ne [lindex $place 0] ? "resized" : "moved"}]
  } else {
    set old {"" "" "" ""}
    set kind added
  }
  dict set changed $name 1
  lappend rows [list $kind $name $old $place]
}
dict for {name old} $before {
  if {![dict exists $now $name]} {
    lappend rows [list removed $name $old {"" "" "" ""}]
  }
}
set counts [dict create]
set channel [open $stage_dir/eco_report.csv w]
puts $channel "kind,cause,instance,old_master,new_master,old_x_um,old_y_um,old_orient,new_x_um,new_y_um,new_orient"
foreach row [lsort -index 1 $rows] {
  lassign $row kind name old place
  lassign $old old_master old_x old_y old_orient
  lassign $place new_master new_x new_y new_orient
  set cause [expr {[dict exists $kit_changes $name] ? "banned cell" : "repair"}]
  dict incr counts "$kind ($cause)"
  if {$old_x ne ""} {
    set old_x [microns $old_x]
    set old_y [microns $old_y]
  }
  if {$new_x ne ""} {
    set new_x [microns $new_x]
    set new_y [microns $new_y]
  }
  puts $channel [join [list $kind $cause $name $old_master $new_master $old_x $old_y $old_orient $new_x $new_y $new_orient] ,]
}
close $channel

# The changed nets are routed again, and the fill goes back.
if {$edits} {
  set touched [llength [eco_changed_nets]]
  # The router's free memory and swap, checked only when there is a route
  if {[catch {exec scripts/check_memory.sh $::env(ROUTER_GIB)} message]} {
    error $message
  }
  puts $message
  eco_route $stage_dir 14 4 1
  source flow/fill.tcl
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
} else {
  set touched 0
}
# The cleanup stage routes the whole block again only after a route here.
set channel [open $stage_dir/routed_nets.txt w]
puts $channel $touched
close $channel

# The database is written before extraction, which drops the patch
# rectangles, and taken away again if the stage fails below.
write_db $stage_dir/$design.odb
if {$edits} {
  extract $stage_dir/$design.spef
  report_state "routed again, raised capacitance"
}

# Summary beside the report
set banned_after [banned_instances]
set summary [list \
  "Banned instances before: [count_by_cell $banned_before]" \
  "Banned instances after: [count_by_cell $banned_after]" \
  "Instances changed: [llength $rows]"]
dict for {kind count} $counts {
  lappend summary "  $kind: $count"
}
lappend summary "Nets whose pins changed or moved, routed again: $touched"
dict for {label values} $figures {
  lappend summary "Timing $label: [join [lmap {key value} $values {string cat $key " " $value}] {, }]"
}
set channel [open $stage_dir/eco_summary.txt w]
puts $channel [join $summary \n]
close $channel
puts [join $summary \n]
if {[dict size $banned_after]} {
  file delete $stage_dir/$design.odb
  utl::error FLOW 69 "banned instances left: [count_by_cell $banned_after]"
}
report_design_area
