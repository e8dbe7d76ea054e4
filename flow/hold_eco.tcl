# Hold repair on the routed database by cells of the same footprint, timed on
# its extracted wires
#
# The swap stage mends hold by threshold flavour, and stops where the cells of
# a short path are already of the slowest flavour (run r17: after its flavour
# moves, -8.6 ps at SS from scan_in[13] through its RVT port buffer into the
# scan input of u_descent.count[3]). Hold buffers would need new wires, and
# the router checks no corner spacing against the wiring that it holds: in
# run r17 four buffers routed with every other net held (commit 05bc673)
# left corner-spacing faults on M2 and M3 that sign-off's DRC found.
#
# This stage changes no wire. A buffer on a path short of the margin is
# replaced by its slower twin of the same size, a hold buffer of the same
# flavour (BUFx2 by HB2xp67), when every via that lands on the cell's pins
# lies on the twin's pin of the same name and keeps the M1 spacing to the
# twin's other metal. A replacement that takes setup under the floor goes
# back. An endpoint still under zero at either corner stops the stage; one
# between zero and the margin is reported.
#
# STAGE_INPUT is the swap stage's database and STAGE_DIR/routed.spef its
# extraction (flow/extract_db.tcl).
source flow/load.tcl
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set tech [ord::get_db_tech]

# The margin leaves room for the difference between this timer on the flow's
# extraction and sign-off's (run r14's trial: +1.65 ps here, +0.5 ps at
# sign-off). The setup floor is the swap stage's.
set hold_eco_margin_ps 6
set hold_eco_setup_floor_ps 10
array set slower_twin {BUFx2 HB2xp67}
set m1_spacing [[$tech findLayer M1] getSpacing]

proc report_stage {label} {
  puts "== $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_tns -min -digits 1
}

proc refresh {} {
  read_constraints
  foreach corner $::corner_names {
    read_spef -corner $corner $::stage_dir/routed.spef
  }
}

# Worst hold path of each endpoint under the given slack (ps) at either
# corner, by endpoint name: {slack instances}. The path's instances are
# taken at once, because a path object kept across the timer's next search
# or a change of the netlist may point to freed memory.
proc short_paths {limit_ps} {
  set found [dict create]
  foreach corner {BC WC} {
    foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 10000 \
                        -endpoint_path_count 1 -slack_max $limit_ps] {
      set slack [$path_end slack]
      if {$slack >= $limit_ps * 1e-12} continue
      set name [get_full_name [$path_end pin]]
      if {![dict exists $found $name] || $slack < [lindex [dict get $found $name] 0]} {
        dict set found $name [list $slack [path_instances $path_end]]
      }
    }
  }
  return $found
}

proc path_instances {path_end} {
  set insts {}
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port]} continue
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[lsearch -exact $insts $inst] < 0} {
      lappend insts $inst
    }
  }
  return $insts
}

# A master's M1 boxes in the placed instance's coordinates, as
# {pin_or_"" x0 y0 x1 y1}. The location is the lower left of the placed
# outline, as in DEF.
proc placed_m1_boxes {inst master} {
  lassign [$inst getLocation] lx ly
  set w [$master getWidth]
  set h [$master getHeight]
  set orient [$inst getOrient]
  set boxes {}
  set sources {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend sources [list [$mterm getName] $box]
      }
    }
  }
  foreach box [$master getObstructions] {
    lappend sources [list "" $box]
  }
  foreach source $sources {
    lassign $source pin box
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ne "M1"} continue
    set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
    switch $orient {
      R0 {}
      MX { lassign [list [expr {$h - $y1}] [expr {$h - $y0}]] y0 y1 }
      MY { lassign [list [expr {$w - $x1}] [expr {$w - $x0}]] x0 x1 }
      R180 {
        lassign [list [expr {$w - $x1}] [expr {$w - $x0}]] x0 x1
        lassign [list [expr {$h - $y1}] [expr {$h - $y0}]] y0 y1
      }
      default { error "[$inst getName]: orientation $orient not handled" }
    }
    lappend boxes [list $pin [expr {$lx + $x0}] [expr {$ly + $y0}] [expr {$lx + $x1}] [expr {$ly + $y1}]]
  }
  return $boxes
}

# The M1 boxes of the vias that land on the instance, by the pin whose net
# they belong to: {pin x0 y0 x1 y1}
proc landing_vias {inst} {
  set outline [$inst getBBox]
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    set itr [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    odb::dbWirePathItr_begin $itr [$net getWire]
    while {[odb::dbWirePathItr_getNextPath $itr $path]} {
      while {[odb::dbWirePathItr_getNextShape $itr $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {![odb::dbShape_isVia $shape]} continue
        set via [odb::dbShape_getTechVia $shape]
        if {$via eq "NULL"} {
          utl::error FLOW 80 "[$inst getName]: a via on pin $pin is not a technology via"
        }
        set sx [odb::dbShape_xMin $shape]
        set sy [odb::dbShape_yMin $shape]
        if {$sx > [$outline xMax] || [odb::dbShape_xMax $shape] < [$outline xMin]
            || $sy > [$outline yMax] || [odb::dbShape_yMax $shape] < [$outline yMin]} continue
        set bbox [$via getBBox]
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL" || [$layer getName] ne "M1"} continue
          lappend found [list $pin \
            [expr {$sx + [$box xMin] - [$bbox xMin]}] [expr {$sy + [$box yMin] - [$bbox yMin]}] \
            [expr {$sx + [$box xMax] - [$bbox xMin]}] [expr {$sy + [$box yMax] - [$bbox yMin]}]]
        }
      }
    }
  }
  return $found
}

proc gap {a b} {
  lassign $a _ ax0 ay0 ax1 ay1
  lassign $b _ bx0 by0 bx1 by1
  set dx [expr {max(0, max($bx0 - $ax1, $ax0 - $bx1))}]
  set dy [expr {max(0, max($by0 - $ay1, $ay0 - $by1))}]
  return [expr {sqrt($dx * $dx + $dy * $dy)}]
}

proc overlaps {a b} {
  lassign $a _ ax0 ay0 ax1 ay1
  lassign $b _ bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# The slower twin of an instance's cell when its vias fit it, else ""
proc fitting_twin {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_([A-Z]+)$} $name -> base vt]} {
    return ""
  }
  if {![info exists ::slower_twin($base)]} {
    return ""
  }
  set twin [$::db findMaster $::slower_twin($base)_ASAP7_75t_$vt]
  set master [$inst getMaster]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return ""
  }
  set boxes [placed_m1_boxes $inst $twin]
  foreach via [landing_vias $inst] {
    set on_pin 0
    foreach box $boxes {
      set pin [lindex $box 0]
      if {$pin eq [lindex $via 0]} {
        if {[overlaps $via $box]} {
          set on_pin 1
        }
      } elseif {[gap $via $box] < $::m1_spacing} {
        puts "[$inst getName]: a via of pin [lindex $via 0] comes within [gap $via $box] of [expr {$pin eq "" ? "an obstruction" : "pin $pin"}] of [$twin getName]"
        return ""
      }
    }
    if {!$on_pin} {
      puts "[$inst getName]: a via of pin [lindex $via 0] misses that pin of [$twin getName]"
      return ""
    }
  }
  return $twin
}

foreach corner $corner_names {
  read_spef -corner $corner $stage_dir/routed.spef
}
refresh
report_stage "swapped, extracted"
report_checks -path_delay min -scenes BC -group_path_count 10 -format full_clock_expanded -digits 1 > $stage_dir/hold_before.rpt

set short [short_paths $hold_eco_margin_ps]
set channel [open $stage_dir/short_endpoints.rpt w]
puts $channel "# endpoint worst_hold_slack_ps (under $hold_eco_margin_ps ps at SS or FF, before the stage)"
dict for {name entry} $short {
  puts $channel "$name [format %.1f [expr {[lindex $entry 0] * 1e12}]]"
}
close $channel
puts "[dict size $short] endpoints under the hold margin of $hold_eco_margin_ps ps"

# Twins on every buffer of the short paths, registers and the clock left alone
array set old_master {}
dict for {name entry} $short {
  foreach inst [lindex $entry 1] {
    set inst_name [$inst getName]
    if {[info exists old_master($inst_name)] || [[$inst getMaster] isSequential]} continue
    set clocked 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    if {$clocked} continue
    set twin [fitting_twin $inst]
    if {$twin eq ""} continue
    set old_master($inst_name) [[$inst getMaster] getName]
    if {![$inst swapMaster $twin]} {
      utl::error FLOW 81 "$inst_name: no swap to [$twin getName]"
    }
    puts "$inst_name: $old_master($inst_name) to [$twin getName] for $name"
  }
}

# Setup under the floor takes the twins on its path back.
refresh
foreach path_end [find_timing_paths -path_delay max -scenes WC -group_path_count 10000 \
                    -endpoint_path_count 1 -slack_max $hold_eco_setup_floor_ps] {
  if {[$path_end slack] >= $hold_eco_setup_floor_ps * 1e-12} continue
  foreach inst [path_instances $path_end] {
    set inst_name [$inst getName]
    if {![info exists old_master($inst_name)]} continue
    $inst swapMaster [$db findMaster $old_master($inst_name)]
    unset old_master($inst_name)
    puts "$inst_name: back to its cell for setup"
  }
}
refresh
report_stage "after the twins"

set channel [open $stage_dir/hold_swaps.rpt w]
puts $channel "# instance old_cell new_cell (flow/hold_eco.tcl)"
foreach inst_name [lsort [array names old_master]] {
  puts $channel "$inst_name $old_master($inst_name) [[[$block findInst $inst_name] getMaster] getName]"
}
close $channel
puts "[array size old_master] cells replaced by their slower twins"

set left [short_paths $hold_eco_margin_ps]
set failing {}
set channel [open $stage_dir/short_endpoints_after.rpt w]
puts $channel "# endpoint worst_hold_slack_ps (under $hold_eco_margin_ps ps at SS or FF, after the stage)"
dict for {name entry} $left {
  set slack [lindex $entry 0]
  puts $channel "$name [format %.1f [expr {$slack * 1e12}]]"
  if {$slack < 0} {
    lappend failing $name
  }
}
close $channel
puts "[dict size $left] endpoints under the hold margin after the stage, [llength $failing] under zero"

report_checks -path_delay max -scenes WC -group_path_count 10 -format full_clock_expanded -digits 1 > $stage_dir/setup.rpt
report_checks -path_delay min -scenes BC -group_path_count 10 -format full_clock_expanded -digits 1 > $stage_dir/hold.rpt
report_checks -path_delay min -scenes WC -group_path_count 10 -format full_clock_expanded -digits 1 > $stage_dir/hold_ss.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
if {[llength $failing]} {
  utl::error FLOW 82 "hold under zero after the stage: [join $failing {, }]"
}
write_db $stage_dir/$design.odb
