# Clock tree: one balanced tree over every register, RAM clocks hung on it ahead of their flops
source flow/load.tcl
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]

# RAM clocks leave the tree builder, which would otherwise put all ten RAMs
# on one macro tree of their own. Each RAM keeps the name of its gated clock
# net, to be hung back on that branch.
set rams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  dict set rams [$inst getName] [[$clock_pin getNet] getName]
  $clock_pin disconnect
}

# Tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none

# The builder balances the gated branches against the free ones from its own
# estimate of their insertion delay, and misses by up to 90 ps here. Its delay
# buffers come out, and the tree is balanced below from timed arrivals.
set removed 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
puts "removed $removed delay buffers of the tree builder"

detailed_placement
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Tree walk. A load is a sink when it is a register or a RAM. Buffers,
# inverters and clock gates are nodes, and clock gates are the only
# sequential cells that pass the clock on.
proc is_node {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  return [expr {![$master isSequential] || [string match ICG* [$master getName]]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc branch_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![is_node [$iterm getInst]]} continue
    set child [output_net [$iterm getInst]]
    if {$child ne "NULL"} {
      lappend nets {*}[branch_nets $child]
    }
  }
  return $nets
}

# Midpoint of the early and late rising arrival of a clock in ps, by corner
proc arrival_at {pin clock} {
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\d+ (\\S+) \[v^\](?:min|max) $clock \\^ \\(clock prop\\)" [$path tag] -> corner]} {
        dict lappend times $corner [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  set found {}
  dict for {corner values} $times {
    dict set found $corner [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
  }
  return $found
}

# Arrivals at every register and RAM clock pin, by instance
proc sink_arrivals {clock} {
  report_worst_slack -max -digits 1
  set found {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set times [arrival_at $pin $clock]
    if {[dict size $times] == 2} {
      dict set found [[[sta::sta_to_db_pin $pin] getInst] getName] $times
    }
  }
  return $found
}

proc latest_register {corner} {
  global arrival rams
  set latest 0.0
  dict for {name times} $arrival {
    if {![dict exists $rams $name]} {
      set latest [expr {max($latest, [dict get $times $corner])}]
    }
  }
  return $latest
}

# What a sink still needs, in delay buffers, at the corner that allows the
# fewest. Registers aim at the latest register, a RAM at its lead ahead of
# the mean of its registers. A sink may end a little past its target.
proc sink_need {name} {
  global arrival target ram_target delay_step overshoot_ps
  set goal [expr {[dict exists $ram_target $name] ? [dict get $ram_target $name] : $target}]
  set least 1e9
  foreach corner {WC BC} {
    set gap [expr {[dict get $goal $corner] + [dict get $overshoot_ps $corner] - [dict get $arrival $name $corner]}]
    set least [expr {min($least, $gap / [dict get $delay_step $corner])}]
  }
  return $least
}

# The most delay that can be added ahead of a net without making any sink
# below it later than its target
proc need_below {net} {
  global arrival need
  set least 1e9
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_node $inst]} {
      set child [output_net $inst]
      if {$child ne "NULL"} {
        set least [expr {min($least, [need_below $child])}]
      }
    } elseif {[dict exists $arrival [$inst getName]]} {
      set least [expr {min($least, [sink_need [$inst getName]])}]
    }
  }
  set need($net) $least
  return $least
}

# Delay buffers ahead of a clock input, placed at its cell
proc delay_ahead {iterm count} {
  global block delay_master delay_count
  lassign [[$iterm getInst] getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set upstream [$iterm getNet]
    incr delay_count
    set buffer [odb::dbInst_create $block $delay_master clock_delay_$delay_count]
    set net [odb::dbNet_create $block clock_delay_net_$delay_count]
    $net setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

# Top down, each net gets the whole buffers that all its sinks still need
# beyond what its parents added, rounded down, so that no sink overshoots. A
# sink that needs a buffer more than its net gets it at its own pin. A net
# with no timed sink below it needs nothing.
proc pad {net parent added} {
  global arrival need inserted
  if {$need($net) > 1e8} return
  set count [expr {int(floor($need($net) - $added))}]
  set driver [driver_of $net]
  if {$count > 0 && $driver ne "" && $parent ne ""} {
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] eq $parent} {
        delay_ahead $input $count
        set added [expr {$added + $count}]
        incr inserted $count
        break
      }
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_node $inst]} {
      set child [output_net $inst]
      if {$child ne "NULL"} {
        pad $child $net $added
      }
    } elseif {[dict exists $arrival [$inst getName]]} {
      set count [expr {int(floor([sink_need [$inst getName]] - $added))}]
      if {$count > 0} {
        delay_ahead $iterm $count
        incr inserted $count
      }
    }
  }
}

# The target is the latest register when a clock is first balanced. It stays
# fixed, so that a sink that ends a little late does not raise everyone else.
proc balance {clock passes} {
  global block arrival target targets ram_target ram_partners ram_lead_ps need inserted
  set root [[$block findBTerm $clock] getNet]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    estimate_parasitics -placement
    set arrival [sink_arrivals $clock]
    if {![dict exists $targets $clock]} {
      dict set targets $clock [dict create WC [latest_register WC] BC [latest_register BC]]
    }
    set target [dict get $targets $clock]
    set ram_target {}
    dict for {ram partners} $ram_partners {
      set known {}
      foreach partner $partners {
        if {[dict exists $arrival $partner]} {
          lappend known $partner
        }
      }
      if {[llength $known] == 0} continue
      foreach corner {WC BC} {
        set sum 0.0
        foreach partner $known {
          set sum [expr {$sum + [dict get $arrival $partner $corner]}]
        }
        dict set ram_target $ram $corner [expr {$sum / [llength $known] - [dict get $ram_lead_ps $corner]}]
      }
    }
    array unset need
    need_below $root
    set inserted 0
    pad $root "" 0.0
    puts [format "%s balance pass %d: target %.1f ps at SS and %.1f at FF, latest %.1f and %.1f, %d delay buffers" \
      $clock $pass [dict get $target WC] [dict get $target BC] [latest_register WC] [latest_register BC] $inserted]
    if {$inserted == 0} break
  }
}

# Registers that drive a RAM's inputs or take its outputs
set ram_partners {}
dict for {name net_name} $rams {
  set inputs {}
  set outputs {}
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} continue
    set pin [get_pins "$name/[[$iterm getMTerm] getName]"]
    if {[$iterm isInputSignal]} {
      lappend inputs $pin
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $pin
    }
  }
  set partners {}
  foreach pin [concat [get_fanin -to $inputs -startpoints_only -flat] [get_fanout -from $outputs -endpoints_only -flat]] {
    if {[$pin is_top_level_port]} continue
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isSequential] && ![is_node $inst] && ![[$inst getMaster] isBlock]} {
      dict set partners [$inst getName] 1
    }
  }
  if {[dict size $partners] == 0} {
    utl::error FLOW 32 "$name talks to no register"
  }
  dict set ram_partners $name [dict keys $partners]
}

# RAM clocks. Each RAM gets a driver at its clock pin, fed over a long wire by
# a buffer that stands beside the driver of the chosen branch of its gated
# clock. RAMs on the same branch share that feed, so that the branch sees one
# load. The RAM clock pin is a large load, hence the strong driver. The
# branch is the one nearest the RAM among those early enough to leave room
# for the two buffers and the wire. The balance then pads the RAM to its
# lead, which must be at least 45 ps at FF.
set ram_lead_ps {WC 80.0 BC 55.0}
set ram_room_ps 60.0
set feed_master [$db findMaster BUFx12f_ASAP7_75t_L]
set ram_driver_master [$db findMaster BUFx12f_ASAP7_75t_L]
set feeds {}

proc feed_for {tap} {
  global block feeds feed_master
  if {[dict exists $feeds $tap]} {
    return [dict get $feeds $tap]
  }
  set number [expr {[dict size $feeds] + 1}]
  while {[$block findInst clock_feed_$number] ne "NULL"} {
    incr number
  }
  set feed [odb::dbInst_create $block $feed_master clock_feed_$number]
  set net [odb::dbNet_create $block clock_feed_net_$number]
  $net setSigType CLOCK
  [$feed findITerm A] connect $tap
  [$feed findITerm Y] connect $net
  $feed setLocation {*}[[[driver_of $tap] getInst] getLocation]
  $feed setPlacementStatus PLACED
  dict set feeds $tap $net
  return $net
}

set arrival [sink_arrivals $core_clock]
set ram_latest [expr {[latest_register WC] - [dict get $ram_lead_ps WC] - $ram_room_ps}]
dict for {name net_name} $rams {
  set ram [$block findInst $name]
  set pin_box [[$ram findITerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  foreach net [branch_nets [$block findNet $net_name]] {
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set times [arrival_at [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] $core_clock]
    if {![dict exists $times WC] || [dict get $times WC] > $ram_latest} continue
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance [dict get $times WC]]
    }
  }
  if {$best eq ""} {
    utl::error FLOW 30 "no branch of $net_name is early enough to clock $name"
  }
  lassign $best tap distance time
  set driver [odb::dbInst_create $block $ram_driver_master "${name}_clock"]
  set net [odb::dbNet_create $block "${name}_clock_net"]
  $net setSigType CLOCK
  [$driver findITerm A] connect [feed_for $tap]
  [$driver findITerm Y] connect $net
  [$ram findITerm clk] connect $net
  $driver setLocation $pin_x $pin_y
  $driver setPlacementStatus PLACED
  puts [format "%s on %s, %.1f um away, %.1f ps at SS" $name [$tap getName] [expr {$distance / 1000.0}] $time]
}

# A RAM that still comes too late for its lead moves one level up its branch,
# never above its clock gate.
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set arrival [sink_arrivals $core_clock]
  set moved 0
  dict for {name net_name} $rams {
    set late 0
    foreach corner {WC BC} {
      if {[dict get $arrival $name $corner] > [latest_register $corner] - [dict get $ram_lead_ps $corner]} {
        set late 1
      }
    }
    set input [[$block findInst "${name}_clock"] findITerm A]
    set feed_net [$input getNet]
    set feed [[driver_of $feed_net] getInst]
    set tap [[$feed findITerm A] getNet]
    if {!$late || [$tap getName] eq $net_name} continue
    # Below the gate every driver is a buffer with one input.
    foreach upper_input [[[driver_of $tap] getInst] getITerms] {
      if {[$upper_input isInputSignal] && [$upper_input getNet] ne "NULL"} {
        set parent [$upper_input getNet]
      }
    }
    $input disconnect
    $input connect [feed_for $parent]
    if {[llength [$feed_net getITerms]] == 1} {
      dict unset feeds $tap
      odb::dbInst_destroy $feed
      odb::dbNet_destroy $feed_net
    }
    puts "$name moves up to [$parent getName]"
    incr moved
  }
  if {$moved == 0} break
}

# Balance at SS and FF, then again once the new buffers are legal. A BUFx2
# ahead of a clock buffer adds about 21 ps at SS and 13 at FF. Branches with
# long wires are relatively slower at FF, and the FF target would leave them
# a whole buffer early at SS. They may therefore pass the FF target by 5 ps.
# A pass takes about a minute, and the passes stop once nothing is added.
set delay_master [$db findMaster BUFx2_ASAP7_75t_L]
set delay_step {WC 21.0 BC 13.0}
set overshoot_ps {WC 2.0 BC 5.0}
set delay_count 0
set targets {}
foreach clock [list $core_clock $register_clock] {
  balance $clock 8
}
detailed_placement
foreach clock [list $core_clock $register_clock] {
  balance $clock 3
}
detailed_placement
check_placement -verbose

# The placement stage modelled the RAM lead with clock latencies on the RAM
# pins. With the tree built none may remain.
write_sdc $stage_dir/$design.sdc
set channel [open $stage_dir/$design.sdc]
set sdc [read $channel]
close $channel
if {[string first set_clock_latency $sdc] >= 0} {
  utl::error FLOW 31 "the constraints hold a clock latency after the tree"
}

# Setup at SS, then hold at FF
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps -max_utilization [expr {100 * $max_utilization}] -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_ps -max_utilization [expr {100 * $max_utilization}]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Supply pins of the clock, delay and repair buffers
global_connect
write_db $stage_dir/$design.odb

# Reports
report_checks -path_delay max -corner WC -group_path_count 10 -format full_clock_expanded -digits 1 > $stage_dir/setup.rpt
report_checks -path_delay min -corner BC -group_path_count 10 -format full_clock_expanded -digits 1 > $stage_dir/hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
