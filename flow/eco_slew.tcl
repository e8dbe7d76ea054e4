# Kit-update ECO: registers that still drive a pin over the slew limit
#
# The swap stage keeps every register in its flavour. Under the raised wire
# capacitance a register can then be the only driver of a net over the slew
# limit, and the one change that sharpens its edge on the same wires is the
# register's SLVT twin, which has the same layout. Registers that drive a RAM
# input stay off SLVT, which keeps the RAMs' hold margin. A register whose
# swap leaves a hold path under the swap stage's floor goes back.
source flow/load.tcl
set ::clock_tree_built 1
set db [ord::get_db]
set block [ord::get_db_block]

# The port budgets count from the register nearest the mean clock arrival, so
# the constraints are read once more after the SPEF, as in the swap stage.
proc refresh {} {
  read_constraints
  foreach corner $::corner_names {
    read_spef -corner $corner $::stage_dir/routed.spef
  }
  read_constraints
  foreach corner $::corner_names {
    read_spef -corner $corner $::stage_dir/routed.spef
  }
}

proc slew_pins {file} {
  report_check_types -max_slew -violators > $file
  set pins {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    } elseif {[regexp {VIOLATED} $line]} {
      error "slew: unparsed line: $line"
    }
  }
  close $channel
  return $pins
}

# True when a net reaches a RAM pin directly or through buffers and inverters
proc reaches_ram {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq $::ram_cell} {
      return 1
    }
    if {$depth > 0 && [regexp {^(BUF|HB|INV)} [$master getName]]} {
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches_ram [$out getNet] [expr {$depth - 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

proc swap_to {inst master} {
  if {![$inst swapMaster $master]} {
    error "[$inst getName]: no swap to [$master getName]"
  }
}

refresh
set hold_floor_ps 3
set pins [slew_pins $stage_dir/slew_before_registers.rpt]

# Drivers of the pins over the limit that are registers
array set old_master {}
foreach name $pins {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "slew: no pin $name"
  }
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    if {[$driver is_top_level_port]} continue
    set iterm [sta::sta_to_db_pin $driver]
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set inst_name [$inst getName]
    if {![$master isSequential] || [info exists old_master($inst_name)]} continue
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> base]} {
      puts "slew: $name is driven by [$master getName] ($inst_name), which has no faster flavour"
      continue
    }
    if {[reaches_ram [$iterm getNet] 4]} {
      puts "slew: $name is driven by $inst_name, which feeds a RAM input and stays off SLVT"
      continue
    }
    set faster [$db findMaster ${base}_ASAP7_75t_SL]
    if {$faster eq "NULL"} {
      error "slew: no SLVT twin of [$master getName]"
    }
    set old_master($inst_name) [$master getName]
    swap_to $inst $faster
  }
}
puts "slew: [llength $pins] pins over the limit, [array size old_master] registers to SLVT"

# Hold at both corners: a swapped register on a path under the floor, as
# launcher or as capture, goes back
refresh
set reverted 0
foreach corner {BC WC} {
  set ends [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
              -endpoint_path_count 1 -slack_max $hold_floor_ps -sort_by_slack]
  foreach path_end $ends {
    if {[$path_end slack] >= $hold_floor_ps * 1e-12} continue
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port]} continue
      set inst [[sta::sta_to_db_pin $pin] getInst]
      set name [$inst getName]
      if {![info exists old_master($name)]} continue
      puts "slew: $name goes back, hold [format %.1f [expr {[$path_end slack] * 1e12}]] ps at $corner"
      swap_to $inst [$db findMaster $old_master($name)]
      unset old_master($name)
      incr reverted
    }
  }
}
refresh
set left [slew_pins $stage_dir/slew_violators.rpt]
puts "slew: [array size old_master] registers kept at SLVT, $reverted back for hold, [llength $left] pins left"

# The swap stage's record and the ECO report gain a row for each register
set channel [open $stage_dir/swaps.rpt a]
foreach name [lsort [array names old_master]] {
  puts $channel "$name $old_master($name) [[[$block findInst $name] getMaster] getName] slew"
}
close $channel

set report $stage_dir/eco_report.csv
set channel [open $report]
set header [gets $channel]
set rows [dict create]
while {[gets $channel line] >= 0} {
  if {$line eq ""} continue
  set fields [split $line ,]
  if {[llength $fields] != 11} {
    utl::error FLOW 71 "unparsed line of $report: $line"
  }
  dict set rows [lindex $fields 2] $fields
}
close $channel
set units [$block getDbUnitsPerMicron]
foreach name [array names old_master] {
  if {[dict exists $rows $name]} {
    error "$name is in the ECO report already"
  }
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set x [format %.3f [expr {double($x) / $units}]]
  set y [format %.3f [expr {double($y) / $units}]]
  set orient [$inst getOrient]
  dict set rows $name [list resized "repair (slew)" $name $old_master($name) [[$inst getMaster] getName] \
                         $x $y $orient $x $y $orient]
}
set channel [open $report w]
puts $channel $header
set counts [dict create]
foreach name [lsort [dict keys $rows]] {
  set fields [dict get $rows $name]
  puts $channel [join $fields ,]
  dict incr counts "[lindex $fields 0] ([lindex $fields 1])"
}
close $channel
set summary [list "Instances changed: [dict size $rows]"]
dict for {kind count} $counts {
  lappend summary "  $kind: $count"
}
set channel [open $stage_dir/eco_summary.txt w]
puts $channel [join $summary \n]
close $channel
puts [join $summary \n]

write_db $stage_dir/$design.odb

report_checks -path_delay max -corner WC -group_path_count 10 -format full_clock_expanded -digits 1 > $stage_dir/setup.rpt
report_checks -path_delay min -corner BC -group_path_count 10 -format full_clock_expanded -digits 1 > $stage_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
