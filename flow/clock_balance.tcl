# Clock balance on the extracted wires, by threshold flavour
#
# The tree stage balances the clock on placement estimates. On run r12's
# routed database those estimates put core_clk's register arrivals within
# 25.9 ps of each other at SS, and the extraction within 61.6 ps: the routed
# wires of the tree differ from the estimate by up to 50 ps from one register
# to another, mostly on the long wires into the clock gates. Every clock
# buffer and clock gate has the same layout in its three flavours, so a
# tree cell can change flavour on the routed database without a new wire:
# RVT is slower and SLVT faster than LVT.
#
# Each pass reads the arrival of the rising edge at every register clock pin
# and each tree cell's own delay, at SS and FF, on the extracted wires. It
# then goes down the tree from the root and gives each tree cell the flavour
# that brings the arrivals below it nearest to the middle of all register
# arrivals, at both corners. A cell's delay in another flavour is scaled
# from its present delay by the ratio of the kit's tables for a clock
# buffer at its usual load (BUFx12f at SS: RVT 1.29, SLVT 0.82 of LVT; at
# FF 1.23 and 0.87). The swaps are made, the block is timed again, and the
# next pass starts from the timed arrivals. A pass that widens the larger
# skew of the two corners, or does not narrow their sum, is undone, and the
# passes end.
#
# Tree cells that also clock a RAM keep their flavour, so that no RAM's
# clock moves. The registers that drive a RAM or take its outputs may move,
# but no swap may take the RAM's lead over their mean arrival at FF under
# balance_lead_ps (the clock report asks 45 ps).
#
# Moving a clock moves hold. Every hold path within a window of its limit at
# SS or FF is read before a pass (launch, capture and slack), and no swap may
# take such a path under the stage's hold floor: the capture side may come
# later, and the launch side earlier, only by the slack above the floor. A
# port's budget counts from the mean arrival at the registers, so a port end
# moves with that mean.

set balance_ratio {WC {L 1.0 R 1.287 SL 0.82} BC {L 1.0 R 1.227 SL 0.866}}
set balance_passes 6
# A swap must narrow the arrivals below a cell by this much
set balance_gain_ps 0.5
set balance_hold_window_ps 40
# Above the swap stage's own hold floor of 3 ps: the balance models each swap
# from a delay ratio, and the port paths' reference moves with the mean. With
# a floor of 3 ps here, run r13 ended its swap stage at +0.5 ps of hold on the
# flow's timing.
set balance_hold_floor_ps 6
set balance_lead_ps 48

# Arrival of the rising clock edge at a pin in ps by corner, midway between
# early and late. A pin that the clock does not reach at both corners stops
# the stage.
proc balance_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set early {}
  set late {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\d+ (\\S+) \[v^\](?:min|max) $clock \\^ \\(clock prop\\)" [$path tag] -> corner]} {
        set time [expr {[$path arrival] * 1e12}]
        if {![dict exists $early $corner] || $time < [dict get $early $corner]} {
          dict set early $corner $time
        }
        if {![dict exists $late $corner] || $time > [dict get $late $corner]} {
          dict set late $corner $time
        }
      }
    }
    $paths finish
  }
  set found {}
  foreach corner {WC BC} {
    if {![dict exists $early $corner]} {
      utl::error FLOW 60 "$clock does not reach [get_full_name $pin] at $corner"
    }
    dict set found $corner [expr {([dict get $early $corner] + [dict get $late $corner]) / 2.0}]
  }
  return $found
}

# The tree cell that drives a clock input, and that cell's own clock input
proc balance_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

proc balance_clock_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1} {
    utl::error FLOW 61 "tree cell [$inst getName] has [llength $inputs] clock inputs"
  }
  return [lindex $inputs 0]
}

proc balance_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Registers of a clock and the tree cells above each, root first
proc balance_tree {clock} {
  global balance_sinks balance_above balance_fixed balance_depth
  set balance_sinks {}
  array unset balance_above
  array unset balance_fixed
  array unset balance_depth
  foreach pin [all_registers -clock_pins -clock $clock] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set is_ram [[$inst getMaster] isBlock]
    set is_gate [string match ICG* [[$inst getMaster] getName]]
    if {$is_gate} continue
    set chain {}
    set driver [balance_driver $iterm]
    while {$driver ne ""} {
      set chain [linsert $chain 0 $driver]
      set driver [balance_driver [balance_clock_input $driver]]
    }
    if {$is_ram} {
      foreach cell $chain {
        set balance_fixed([$cell getName]) 1
      }
      continue
    }
    set name [$inst getName]
    lappend balance_sinks $name
    set balance_above($name) $chain
    set depth 0
    foreach cell $chain {
      set balance_depth($cell) $depth
      incr depth
    }
  }
}

# The registers that drive each RAM's inputs or take its outputs, and how
# many of them lie below each tree cell
proc balance_rams {} {
  global balance_ram_partners balance_ram_below balance_above balance_sinks
  set balance_ram_partners {}
  array unset balance_ram_below
  array set known {}
  foreach name $balance_sinks {
    set known($name) 1
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
      set pin [balance_pin $iterm]
      if {[$iterm isInputSignal]} {
        lappend inputs $pin
      } elseif {[$iterm isOutputSignal]} {
        lappend outputs $pin
      }
    }
    set partners {}
    foreach pin [concat [get_fanin -to $inputs -startpoints_only -flat] [get_fanout -from $outputs -endpoints_only -flat]] {
      if {[$pin is_top_level_port]} continue
      set partner [[[sta::sta_to_db_pin $pin] getInst] getName]
      if {[info exists known($partner)]} {
        dict set partners $partner 1
      }
    }
    if {[dict size $partners] == 0} {
      utl::error FLOW 63 "$name talks to no register"
    }
    dict set balance_ram_partners $name [dict keys $partners]
    foreach partner [dict keys $partners] {
      foreach cell $balance_above($partner) {
        if {![info exists balance_ram_below($cell)]} {
          set balance_ram_below($cell) {}
        }
        dict incr balance_ram_below($cell) $name
      }
    }
  }
}

# Each RAM's lead at FF: the mean arrival of its registers less its own
proc balance_leads {} {
  global balance_ram_partners balance_arrivals
  set leads {}
  dict for {name partners} $balance_ram_partners {
    set sum 0.0
    foreach partner $partners {
      set sum [expr {$sum + [dict get $balance_arrivals($partner) BC]}]
    }
    set ram [dict get [balance_arrival [get_pins $name/clk] $::balance_clock_name] BC]
    dict set leads $name [expr {$sum / [llength $partners] - $ram}]
  }
  return $leads
}

# Flavour of a tree cell and its masters by flavour
proc balance_flavours {inst} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> base vt]} {
    return ""
  }
  set masters {}
  foreach other {L R SL} {
    set master [$::db findMaster ${base}_ASAP7_75t_$other]
    if {$master ne "NULL"} {
      dict set masters $other $master
    }
  }
  return [list $vt $masters]
}

# The constraints and the extracted wires read again before each timing.
# The port budgets count from the register nearest the mean clock arrival
# (at_mean_arrival), and that register is picked when the SDC is read: after
# swaps in the tree the timer kept the old register, whose arrival no longer
# sat at the mean, while a new session, as sign-off, picks another. On run
# r13's final database with 1,380 tree cells swapped, the clock arrivals in
# the session equalled a new session's to 0.01 ps, but setup read +12.24 ps
# against +6.57 ps until the SDC was read again, and then +6.57 ps as well.
proc balance_refresh {} {
  global corner_names
  if {![info exists ::balance_spef]} {
    utl::error FLOW 64 "balance_spef names no SPEF"
  }
  read_constraints
  foreach corner $corner_names {
    read_spef -corner $corner $::balance_spef
  }
}

# Arrivals at the registers and each tree cell's own delay, by corner
proc balance_time {clock} {
  global balance_sinks balance_above balance_arrivals balance_delay block
  balance_refresh
  report_worst_slack -max -digits 1
  array unset balance_arrivals
  array unset balance_delay
  foreach name $balance_sinks {
    set inst [$block findInst $name]
    set clock_iterm ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_iterm $iterm
      }
    }
    set balance_arrivals($name) [balance_arrival [balance_pin $clock_iterm] $clock]
    foreach cell $balance_above($name) {
      if {[info exists balance_delay($cell)]} continue
      set input [balance_arrival [balance_pin [balance_clock_input $cell]] $clock]
      set output ""
      foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal]} {
          set output [balance_arrival [balance_pin $iterm] $clock]
        }
      }
      foreach corner {WC BC} {
        dict set balance_delay($cell) $corner [expr {[dict get $output $corner] - [dict get $input $corner]}]
      }
    }
  }
}

proc balance_spread {} {
  global balance_arrivals
  set result {}
  foreach corner {WC BC} {
    set values {}
    foreach name [array names balance_arrivals] {
      lappend values [dict get $balance_arrivals($name) $corner]
    }
    dict set result $corner [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  return $result
}

proc balance_report {label} {
  set spread [balance_spread]
  set line "clock balance $label:"
  foreach corner {WC BC} {
    lassign [dict get $spread $corner] low high
    append line [format " %s %.1f to %.1f ps (skew %.1f)" $corner $low $high [expr {$high - $low}]]
  }
  set least ""
  dict for {ram lead} [balance_leads] {
    if {$least eq "" || $lead < [lindex $least 1]} {
      set least [list $ram $lead]
    }
  }
  append line [format ", least RAM lead at FF %.1f ps (%s)" [lindex $least 1] [lindex $least 0]]
  puts $line
  return [expr {max([tcl::mathop::- {*}[lreverse [dict get $spread WC]]], [tcl::mathop::- {*}[lreverse [dict get $spread BC]]])}]
}

# Hold paths near their limit: launch, capture and the room above the floor
# at each corner, by register
proc balance_hold_pairs {} {
  global balance_pairs balance_pairs_of balance_hold_window_ps balance_hold_floor_ps \
    balance_arrivals
  set balance_pairs {}
  array unset balance_pairs_of
  array set seen {}
  foreach corner {WC BC} {
    set ends [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                -endpoint_path_count 8 -slack_max $balance_hold_window_ps]
    foreach path_end $ends {
      set pins [[$path_end path] pins]
      set ends_at {}
      foreach pin [list [lindex $pins end] [$path_end pin]] {
        set name ""
        if {![$pin is_top_level_port]} {
          set name [[[sta::sta_to_db_pin $pin] getInst] getName]
          if {![info exists balance_arrivals($name)]} {
            set name ""
          }
        }
        lappend ends_at $name
      }
      lassign $ends_at launch capture
      if {$launch eq "" && $capture eq ""} continue
      set room [expr {[$path_end slack] * 1e12 - $balance_hold_floor_ps}]
      set key "$launch $capture"
      if {![info exists seen($key)]} {
        set seen($key) [llength $balance_pairs]
        lappend balance_pairs [list $launch $capture [dict create WC 1e9 BC 1e9]]
        foreach name [list $launch $capture] {
          if {$name ne ""} {
            lappend balance_pairs_of($name) $seen($key)
          }
        }
      }
      set index $seen($key)
      set pair [lindex $balance_pairs $index]
      set rooms [lindex $pair 2]
      if {$room < [dict get $rooms $corner]} {
        dict set rooms $corner $room
        lset balance_pairs $index 2 $rooms
      }
    }
  }
  puts "clock balance: [llength $balance_pairs] register pairs within $balance_hold_window_ps ps of hold"
}

# Whether moving the registers in mark by shift (by corner) takes a hold
# path that is now above the floor under it
proc balance_hold_breaks {names shift} {
  global balance_pairs balance_pairs_of balance_sinks
  upvar virtual virtual start start mark mark moved_all moved_all
  set count [llength $balance_sinks]
  foreach name $names {
    if {![info exists balance_pairs_of($name)]} continue
    foreach index $balance_pairs_of($name) {
      lassign [lindex $balance_pairs $index] launch capture rooms
      foreach corner {WC BC} {
        # A port end moves with the mean arrival.
        set mean_old [expr {[dict get $moved_all $corner] / $count}]
        set mean_new [expr {$mean_old + [dict get $shift $corner] * [llength $names] / $count}]
        if {$capture ne ""} {
          set moved [expr {[dict get $virtual($capture) $corner] - [dict get $start($capture) $corner]}]
          set old $moved
          set new [expr {$moved + ([info exists mark($capture)] ? [dict get $shift $corner] : 0.0)}]
        } else {
          set old $mean_old
          set new $mean_new
        }
        if {$launch ne ""} {
          set moved [expr {[dict get $virtual($launch) $corner] - [dict get $start($launch) $corner]}]
          set old [expr {$old - $moved}]
          set new [expr {$new - $moved - ([info exists mark($launch)] ? [dict get $shift $corner] : 0.0)}]
        } else {
          set old [expr {$old - $mean_old}]
          set new [expr {$new - $mean_new}]
        }
        if {$new > [dict get $rooms $corner] && $new > $old} {
          return 1
        }
      }
    }
  }
  return 0
}

# Skew at SS and FF added
proc balance_sum {} {
  set sum 0.0
  dict for {corner range} [balance_spread] {
    set sum [expr {$sum + [lindex $range 1] - [lindex $range 0]}]
  }
  return $sum
}

# One pass: the flavour of each tree cell, root first, then the swaps.
# Returns the swaps made as a list of instance, old master.
proc balance_pass {} {
  global balance_sinks balance_above balance_arrivals balance_delay balance_depth \
    balance_fixed balance_ratio balance_gain_ps balance_ram_below balance_ram_partners \
    balance_lead_ps
  set spread [balance_spread]
  # RAM leads at FF and the mean shift of each RAM's registers so far
  set leads [balance_leads]
  # Shift of all registers together so far, by corner, for the mean arrival
  set moved_all {WC 0.0 BC 0.0}
  set moved_sum {}
  dict for {ram partners} $balance_ram_partners {
    dict set moved_sum $ram 0.0
  }
  set center {}
  set weight {}
  foreach corner {WC BC} {
    lassign [dict get $spread $corner] low high
    dict set center $corner [expr {($low + $high) / 2.0}]
    dict set weight $corner [expr {1.0 / max($high - $low, 1.0)}]
  }
  # Costs are deviations as a share of each corner's skew, so that the corner
  # with the wider spread counts more. A swap must gain balance_gain_ps at the
  # wider corner.
  set balance_gain [expr {$balance_gain_ps * min([dict get $weight WC], [dict get $weight BC])}]
  # Registers below each tree cell, and the virtual arrivals
  array set below {}
  array set virtual {}
  array set start {}
  foreach name $balance_sinks {
    set virtual($name) $balance_arrivals($name)
    set start($name) $balance_arrivals($name)
    foreach cell $balance_above($name) {
      lappend below($cell) $name
    }
  }
  set cells [lsort -command {apply {{a b} {
    expr {$::balance_depth($a) - $::balance_depth($b)}
  }}} [array names below]]
  set swaps {}
  foreach cell $cells {
    if {[info exists balance_fixed([$cell getName])]} continue
    set flavours [balance_flavours $cell]
    if {$flavours eq ""} continue
    lassign $flavours current masters
    array unset mark
    foreach name $below($cell) {
      set mark($name) 1
    }
    set best ""
    set best_cost 1e9
    set current_cost 0
    dict for {vt master} $masters {
      set cost 0.0
      set shift {}
      foreach corner {WC BC} {
        set ratio [expr {[dict get $balance_ratio $corner $vt] / [dict get $balance_ratio $corner $current]}]
        set step [expr {[dict get $balance_delay($cell) $corner] * ($ratio - 1.0)}]
        dict set shift $corner $step
        set low 1e9
        set high -1e9
        foreach name $below($cell) {
          set time [expr {[dict get $virtual($name) $corner] + $step}]
          set low [expr {min($low, $time)}]
          set high [expr {max($high, $time)}]
        }
        set target [dict get $center $corner]
        set cost [expr {max($cost, [dict get $weight $corner] * max($high - $target, $target - $low))}]
      }
      if {$vt eq $current} {
        set current_cost $cost
      } elseif {[balance_hold_breaks $below($cell) $shift]} {
        continue
      } elseif {[info exists balance_ram_below($cell)]} {
        set short 0
        dict for {ram count} $balance_ram_below($cell) {
          set size [llength [dict get $balance_ram_partners $ram]]
          set old [expr {[dict get $leads $ram] + [dict get $moved_sum $ram] / $size}]
          set new [expr {$old + [dict get $shift BC] * $count / $size}]
          if {$new < $balance_lead_ps && $new < $old} {
            set short 1
          }
        }
        if {$short} continue
      }
      if {$cost < $best_cost} {
        set best $vt
        set best_cost $cost
        set best_shift $shift
      }
    }
    if {$best eq $current || $current_cost - $best_cost < $balance_gain} continue
    lappend swaps $cell [[$cell getMaster] getName]
    if {![$cell swapMaster [dict get $masters $best]]} {
      utl::error FLOW 62 "[$cell getName]: no swap to [dict get $masters $best]"
    }
    foreach name $below($cell) {
      foreach corner {WC BC} {
        dict set virtual($name) $corner [expr {[dict get $virtual($name) $corner] + [dict get $best_shift $corner]}]
      }
    }
    foreach corner {WC BC} {
      dict set moved_all $corner [expr {[dict get $moved_all $corner] + [dict get $best_shift $corner] * [llength $below($cell)]}]
    }
    if {[info exists balance_ram_below($cell)]} {
      dict for {ram count} $balance_ram_below($cell) {
        dict set moved_sum $ram [expr {[dict get $moved_sum $ram] + [dict get $best_shift BC] * $count}]
      }
    }
  }
  return $swaps
}

# Passes until the skew no longer falls. Each swap is recorded in
# old_master, as the other swaps of the stage are.
proc balance_clock {clock} {
  global balance_passes balance_gain_ps db old_master balance_clock_name
  set balance_clock_name $clock
  balance_tree $clock
  balance_rams
  balance_time $clock
  set skew [balance_report "$clock, extracted"]
  set sum [balance_sum]
  for {set pass 1} {$pass <= $balance_passes} {incr pass} {
    balance_hold_pairs
    set swaps [balance_pass]
    balance_time $clock
    set new_skew [balance_report "$clock pass $pass, [expr {[llength $swaps] / 2}] tree cells swapped"]
    set new_sum [balance_sum]
    if {$new_skew > $skew + $balance_gain_ps || $new_sum > $sum - $balance_gain_ps} {
      foreach {cell master} $swaps {
        $cell swapMaster [$db findMaster $master]
      }
      balance_time $clock
      balance_report "$clock pass $pass undone"
      break
    }
    foreach {cell master} $swaps {
      if {![info exists old_master([$cell getName])]} {
        set old_master([$cell getName]) $master
      }
    }
    set skew $new_skew
    set sum $new_sum
  }
}
