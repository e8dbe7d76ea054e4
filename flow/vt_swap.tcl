# Threshold swap on the routed database, timed on its extracted wires
#
# LVT, RVT and SLVT cells share their layouts (the kit's LEF abstracts differ
# only in their names and implant layers), so a cell swapped to SLVT keeps
# every pin and wire, and the database needs no new route. The repairs before
# routing judge paths on estimated wires; this swap takes the paths that the
# extraction finds short of the margin.
#
# Each round swaps to SLVT every combinational cell on the worst setup path of
# each endpoint at SS whose slack is under the margin. Clock tree cells and
# registers are left alone, so the clock arrivals that the balance set do not
# change. Hold at FF is checked after each round: a swapped cell on a path
# whose hold slack falls under the hold floor goes back to its old flavour and
# is not swapped again.
source flow/load.tcl
set ::clock_tree_built 1
read_constraints
foreach corner $corner_names {
  read_spef -corner $corner $stage_dir/routed.spef
}
# The port budgets count from the register nearest the mean clock arrival,
# picked again on the extracted wires; the SPEF is read again after them.
read_constraints
foreach corner $corner_names {
  read_spef -corner $corner $stage_dir/routed.spef
}

set swap_setup_margin_ps 20
# A trial on another database may ask for another margin.
if {[info exists ::env(SWAP_SETUP_MARGIN_PS)]} {
  set swap_setup_margin_ps $::env(SWAP_SETUP_MARGIN_PS)
}
set swap_hold_floor_ps 3
set swap_rounds 12
set swap_paths 2000
# The clock balance (flow/clock_balance.tcl) runs only when
# SWAP_CLOCK_BALANCE is 1. On run r13 it took core_clk's skew from 61.6 to
# 30.3 ps at SS (40.9 at FF), but the block then missed hold at SS by 1.3 ps
# at sign-off, since the timer's arrivals after swaps in one session differ
# from a new session's by up to 8 ps; until that is understood the flow
# leaves the tree as built, as in run r12. The kit-update ECO never runs it.
set swap_clock_balance [expr {[info exists ::env(SWAP_CLOCK_BALANCE)] && $::env(SWAP_CLOCK_BALANCE)}]

set block [ord::get_db_block]
set db [ord::get_db]

proc report_stage {label} {
  puts "== $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

# The SLVT master of a cell, or "" when it has none or is not to be swapped
proc slvt_master {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base vt]} {
    return ""
  }
  if {[$master isSequential] || [string match ICG* $name] || [string match TAPCELL* $name]} {
    return ""
  }
  # Hold buffers come only from the hold stage (flow/hold_eco.tcl), which puts
  # them where a path is to be slow, and the kit update bans their SLVT cells,
  # so they go one flavour faster at most, RVT to LVT.
  if {[string match HB* $name]} {
    if {$vt ne "R"} {
      return ""
    }
    set faster [$::db findMaster ${base}_ASAP7_75t_L]
    if {$faster eq "NULL"} {
      return ""
    }
    return $faster
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return ""
    }
  }
  set slvt [$::db findMaster ${base}_ASAP7_75t_SL]
  if {$slvt eq "NULL"} {
    return ""
  }
  return $slvt
}

# Instances on a path, from its pins
# Instances on a path, from its pins. The database is asked by pin, since an
# instance name with brackets is escaped there and not in the timer.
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

# The timer follows a master swap in the database by its callbacks.
proc swap_to {inst master} {
  if {![$inst swapMaster $master]} {
    error "[$inst getName]: no swap to [$master getName]"
  }
}

report_stage "routed, extracted"
report_checks -path_delay max -corner WC -group_path_count 5 -format full_clock_expanded -digits 1 > $stage_dir/setup_before.rpt

# The clock first, balanced by the flavour of its tree cells on the extracted
# wires (flow/clock_balance.tcl). The port budgets count from the mean clock
# arrival, so the constraints pick their reference again after it.
array set old_master {}
array set swap_reason {}
if {$swap_clock_balance} {
  source flow/clock_balance.tcl
  set balance_spef $stage_dir/routed.spef
  balance_clock $core_clock
  foreach name [array names old_master] {
    set swap_reason($name) "clock balance"
  }
  read_constraints
  foreach corner $corner_names {
    read_spef -corner $corner $stage_dir/routed.spef
  }
  report_stage "after clock balance"
} else {
  puts "clock balance left out: the clock tree stays as it is"
}

array set barred {}
# Each round reads the constraints and the SPEF again, so that the port
# budgets count from the register that is nearest the mean clock arrival now,
# as in a new session (flow/clock_balance.tcl, balance_refresh).
proc swap_refresh {} {
  read_constraints
  foreach corner $::corner_names {
    read_spef -corner $corner $::stage_dir/routed.spef
  }
}

for {set round 1} {$round <= $swap_rounds} {incr round} {
  swap_refresh
  set ends [find_timing_paths -path_delay max -corner WC -group_path_count $swap_paths \
              -endpoint_path_count 1 -slack_max [expr {$swap_setup_margin_ps}] -sort_by_slack]
  set swapped 0
  set short 0
  foreach path_end $ends {
    if {[$path_end slack] >= $swap_setup_margin_ps * 1e-12} continue
    incr short
    foreach inst [path_instances $path_end] {
      set name [$inst getName]
      if {[info exists old_master($name)] || [info exists barred($name)]} continue
      set slvt [slvt_master $inst]
      if {$slvt eq ""} continue
      set old_master($name) [[$inst getMaster] getName]
      set swap_reason($name) setup
      swap_to $inst $slvt
      incr swapped
    }
  }
  # Hold: swaps on paths under the floor go back
  set reverted 0
  swap_refresh
  set holds [find_timing_paths -path_delay min -corner BC -group_path_count $swap_paths \
               -endpoint_path_count 1 -slack_max $swap_hold_floor_ps -sort_by_slack]
  foreach path_end $holds {
    if {[$path_end slack] >= $swap_hold_floor_ps * 1e-12} continue
    foreach inst [path_instances $path_end] {
      set name [$inst getName]
      if {![info exists old_master($name)]} continue
      swap_to $inst [$db findMaster $old_master($name)]
      unset old_master($name)
      set barred($name) 1
      incr reverted
    }
  }
  puts "swap round $round: $short endpoints under $swap_setup_margin_ps ps, $swapped cells to SLVT, $reverted back for hold"
  report_stage "after round $round"
  if {$swapped == 0} {
    break
  }
}

# Every swapped cell, with its old and new cell
set to_slvt 0
foreach name [array names swap_reason] {
  if {$swap_reason($name) eq "setup"} {
    incr to_slvt
  }
}
puts "$to_slvt cells swapped to SLVT for setup, [array size barred] left for hold"

# Slew: the driver of each pin over the limit goes to SLVT, whose stronger
# drive sharpens the edge on the same wire. That does not mend a pin whose
# slope comes from a long resistive wire rather than from its driver; such
# a pin needs a buffer, which only the stages before routing add, and the
# global route stage repairs slew last, with a margin for the routed wires.
proc slew_violators {} {
  set file $::stage_dir/slew_violators.rpt
  report_check_types -max_slew -violators > $file
  set pins {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $channel
  return $pins
}

swap_refresh
set slew_pins [slew_violators]
set slew_swapped 0
foreach name $slew_pins {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "slew: no pin $name"
  }
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    if {[$driver is_top_level_port]} continue
    set inst [[sta::sta_to_db_pin $driver] getInst]
    set slvt [slvt_master $inst]
    if {$slvt eq ""} continue
    set name [$inst getName]
    if {![info exists old_master($name)]} {
      set old_master($name) [[$inst getMaster] getName]
    }
    swap_to $inst $slvt
    set swap_reason($name) slew
    set slew_driver($name) 1
    incr slew_swapped
  }
}
puts "slew: [llength $slew_pins] pins over the limit, $slew_swapped drivers to SLVT, [llength [slew_violators]] pins left"
report_stage "after slew"

# Hold at SS and FF. Cells on a path short of the hold floor, the launching
# register included, go one flavour slower (SLVT to LVT, LVT to RVT). A swap
# on a path whose setup slack then falls under the setup floor goes back.
# Slew drivers and the capturing register are left alone.
set swap_setup_floor_ps [expr {$swap_setup_margin_ps / 2.0}]
proc slower_master {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $name -> base vt]} {
    return ""
  }
  if {[string match ICG* $name] || [string match TAPCELL* $name]} {
    return ""
  }
  if {![$master isSequential]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        return ""
      }
    }
  }
  set slower [$::db findMaster ${base}_ASAP7_75t_[dict get {SL L L R} $vt]]
  if {$slower eq "NULL"} {
    return ""
  }
  return $slower
}

array set hold_barred {}
for {set round 1} {$round <= $swap_rounds} {incr round} {
  swap_refresh
  array unset before
  foreach corner {BC WC} {
    set holds [find_timing_paths -path_delay min -corner $corner -group_path_count $swap_paths \
                 -endpoint_path_count 1 -slack_max $swap_hold_floor_ps -sort_by_slack]
    foreach path_end $holds {
      if {[$path_end slack] >= $swap_hold_floor_ps * 1e-12} continue
      set capture ""
      if {![[$path_end pin] is_top_level_port]} {
        set capture [[[sta::sta_to_db_pin [$path_end pin]] getInst] getName]
      }
      foreach inst [path_instances $path_end] {
        set name [$inst getName]
        if {$name eq $capture || [info exists before($name)] || [info exists hold_barred($name)]
            || [info exists slew_driver($name)]} continue
        set slower [slower_master $inst]
        if {$slower eq ""} continue
        set before($name) [[$inst getMaster] getName]
        if {![info exists old_master($name)]} {
          set old_master($name) $before($name)
        }
        set swap_reason($name) hold
        swap_to $inst $slower
      }
    }
  }
  set reverted 0
  swap_refresh
  set setups [find_timing_paths -path_delay max -corner WC -group_path_count $swap_paths \
                -endpoint_path_count 1 -slack_max [expr {$swap_setup_floor_ps}] -sort_by_slack]
  foreach path_end $setups {
    if {[$path_end slack] >= $swap_setup_floor_ps * 1e-12} continue
    foreach inst [path_instances $path_end] {
      set name [$inst getName]
      if {![info exists before($name)]} continue
      swap_to $inst [$db findMaster $before($name)]
      unset before($name)
      set hold_barred($name) 1
      incr reverted
    }
  }
  puts "hold round $round: [array size before] cells one flavour slower, $reverted back for setup"
  report_stage "after hold round $round"
  if {[array size before] == 0} {
    break
  }
}

# Every cell whose flavour changed, with its old and new cell
set channel [open $stage_dir/swaps.rpt w]
puts $channel "# instance old_cell new_cell reason"
set changed 0
foreach name [lsort [array names old_master]] {
  set new [[[$block findInst $name] getMaster] getName]
  if {$new eq $old_master($name)} continue
  puts $channel "$name $old_master($name) $new $swap_reason($name)"
  incr changed
}
close $channel
puts "$changed cells changed flavour"

# The kit-update ECO's report: the rows of its edit stage (ECO_REPORT_IN),
# and a row for each cell whose flavour this stage changed, in the same
# columns. A cell that ends in its frozen cell and place drops out.
if {[info exists ::env(ECO_REPORT_IN)]} {
  set channel [open $::env(ECO_REPORT_IN)]
  set header [gets $channel]
  set rows [dict create]
  while {[gets $channel line] >= 0} {
    if {$line eq ""} continue
    set fields [split $line ,]
    if {[llength $fields] != 11} {
      utl::error FLOW 70 "unparsed line of $::env(ECO_REPORT_IN): $line"
    }
    dict set rows [lindex $fields 2] $fields
  }
  close $channel
  set units [$block getDbUnitsPerMicron]
  foreach name [array names old_master] {
    set inst [$block findInst $name]
    set new [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    set x [format %.3f [expr {double($x) / $units}]]
    set y [format %.3f [expr {double($y) / $units}]]
    set orient [$inst getOrient]
    if {[dict exists $rows $name]} {
      set fields [dict get $rows $name]
      lset fields 4 $new
      if {[lindex $fields 0] eq "resized" && $new eq [lindex $fields 3]
          && [lrange $fields 5 7] eq [list $x $y $orient]} {
        dict unset rows $name
      } else {
        dict set rows $name $fields
      }
    } elseif {$new ne $old_master($name)} {
      dict set rows $name [list resized "repair ($swap_reason($name))" $name $old_master($name) $new $x $y $orient $x $y $orient]
    }
  }
  set channel [open $stage_dir/eco_report.csv w]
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
}

write_db $stage_dir/$design.odb

# Reports on the stage's own timing, with the extracted wires unchanged
swap_refresh
report_checks -path_delay max -corner WC -group_path_count 10 -format full_clock_expanded -digits 1 > $stage_dir/setup.rpt
report_checks -path_delay min -corner BC -group_path_count 10 -format full_clock_expanded -digits 1 > $stage_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_stage "swapped"
