# Clock tree figures of a database at SS and FF, from the arrivals at register clock pins
source flow/load.tcl
set ::clock_tree_built 1
read_constraints

file delete $::env(REPORT)
set block [ord::get_db_block]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT_PS)] ? $::env(SKEW_LIMIT_PS) : ""}]
set lead_limit [expr {[info exists ::env(LEAD_LIMIT_PS)] ? $::env(LEAD_LIMIT_PS) : ""}]
# Both corners must be loaded.
set tags {}
foreach corner $corner_names {
  lappend tags $corner_tag($corner)
  if {$corner_tag($corner) eq "FF"} {
    set fast_corner $corner
  }
}
foreach tag {SS FF} {
  if {$tag ni $tags} {
    utl::error FLOW 48 "no $tag corner among $corner_names"
  }
}
foreach limit [list $skew_limit $lead_limit] {
  if {$limit ne "" && ![string is double -strict $limit]} {
    utl::error FLOW 40 "limit '$limit' is not a number"
  }
}

# Parasitics. A routed block is extracted, a placed one estimated.
if {[[[$block findBTerm $core_clock] getNet] getWire] ne "NULL"} {
  set parasitics "extracted"
  # The kit-update ECO's database is extracted with its raised capacitance.
  if {[info exists ::env(ECO_RULES)]} {
    set extraction_rules $::env(ECO_RULES)
    set parasitics "extracted with $::env(ECO_RULES)"
  }
  source flow/extract.tcl
  set spef [file join $stage_dir clock_report.spef]
  extract $spef
  file delete $spef
} else {
  set parasitics "estimated from placement"
  estimate_parasitics -placement
}
report_worst_slack -max -digits 1

# Arrival of the rising clock edge at a pin in ps, by corner. With derates the
# early and late arrivals differ, and the midpoint is taken, as the port
# budgets take it. A path tag that does not parse stops the report.
proc arrivals {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {[regexp {^\d+ \S+ [v^](?:min|max) unclocked } $tag]} continue
      if {![regexp {^\d+ (\S+) [v^](?:min|max) (\S+) ([v^]) \(clock (prop|ideal)\)} $tag -> corner tag_clock edge mode]} {
        $paths finish
        utl::error FLOW 41 "unparsed path tag at [get_full_name $pin]: $tag"
      }
      if {$tag_clock ne $clock || $edge ne "^"} continue
      if {$mode ne "prop"} {
        $paths finish
        utl::error FLOW 42 "$clock is not propagated at [get_full_name $pin]"
      }
      dict lappend times $corner [expr {[$path arrival] * 1e12}]
    }
    $paths finish
  }
  set found {}
  dict for {corner values} $times {
    dict set found $corner [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
  }
  return $found
}

proc corner_arrivals {pin clock} {
  global corner_names
  set times [arrivals $pin $clock]
  foreach corner $corner_names {
    if {![dict exists $times $corner]} {
      utl::error FLOW 43 "no $corner arrival of $clock at [get_full_name $pin]"
    }
  }
  return $times
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Registers by clock, with their arrivals. Clock gates belong to the tree and
# are no sinks, and the RAMs are judged by their lead.
proc is_clock_gate {pin} {
  foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      return 1
    }
  }
  return 0
}
set clocks [list $core_clock $register_clock]
set registers {}
foreach clock $clocks {
  set count 0
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] || [is_clock_gate $pin]} continue
    set instance [get_full_name [get_cells -of_objects $pin]]
    dict set registers $instance clock $clock
    dict set registers $instance arrival [corner_arrivals $pin $clock]
    incr count
  }
  if {$count == 0} {
    utl::error FLOW 44 "$clock reaches no register"
  }
}

# Registers on port paths. Clocks, resets and scan controls have no budget
# against the clock.
set unbudgeted [list $core_clock $register_clock core_rst_n reg_rst_n scan_en scan_mode]
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $unbudgeted} {
    lappend inputs $port
  }
}
set port_registers {}
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  if {[$pin is_top_level_port]} continue
  set instance [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $registers $instance]} {
    dict set port_registers $instance 1
  }
}

# Insertion delay and skew by clock and corner
set failures {}
set lines {}
lappend lines "Rising clock edge at register clock pins in ps, midway between early and late arrival."
lappend lines "Parasitics $parasitics. Skew is the spread of arrivals, port offset the largest distance of a port register from the mean."
lappend lines ""
lappend lines [format "%-9s %-6s %6s %7s %7s %7s %6s %6s %9s %11s" clock corner regs min mean max skew ports port_skew port_offset]
foreach clock $clocks {
  foreach corner $corner_names {
    set values {}
    set port_values {}
    dict for {instance entry} $registers {
      if {[dict get $entry clock] ne $clock} continue
      set time [dict get $entry arrival $corner]
      lappend values $time
      if {[dict exists $port_registers $instance]} {
        lappend port_values $time
      }
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set average [mean $values]
    set skew [expr {$high - $low}]
    set mean_arrival($clock,$corner) $average
    if {[llength $port_values] == 0} {
      utl::error FLOW 45 "$clock has no register on a port path"
    }
    set port_low [tcl::mathfunc::min {*}$port_values]
    set port_high [tcl::mathfunc::max {*}$port_values]
    set port_skew [expr {$port_high - $port_low}]
    set port_offset [expr {max($port_high - $average, $average - $port_low)}]
    lappend lines [format "%-9s %-6s %6d %7.1f %7.1f %7.1f %6.1f %6d %9.1f %11.1f" \
      $clock $corner_tag($corner) [llength $values] $low $average $high $skew [llength $port_values] $port_skew $port_offset]
    if {$skew_limit ne "" && $skew > $skew_limit} {
      lappend failures [format "%s skew at %s is %.1f ps, over %s" $clock $corner_tag($corner) $skew $skew_limit]
    }
    if {$skew_limit ne "" && $port_skew > $skew_limit} {
      lappend failures [format "%s port register skew at %s is %.1f ps, over %s" $clock $corner_tag($corner) $port_skew $skew_limit]
    }
  }
}

# RAM lead: the mean arrival of the registers that drive a RAM's inputs or
# take its outputs, less the arrival at its clock pin
lappend lines ""
lappend lines [format "%-34s %-6s %5s %7s %9s %6s" ram corner regs clk reg_mean lead]
set rams 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr rams
  set name [$inst getName]
  set clock_pin [get_pins $name/clk]
  set ram_arrival [corner_arrivals $clock_pin $core_clock]
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set pin [get_pins $name/[[$iterm getMTerm] getName]]
    if {$pin eq $clock_pin} continue
    if {[$iterm isInputSignal]} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  set partners {}
  foreach pin [concat [get_fanin -to $inputs -startpoints_only -flat] [get_fanout -from $outputs -endpoints_only -flat]] {
    if {[$pin is_top_level_port]} continue
    set instance [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $registers $instance]} {
      dict set partners $instance 1
    }
  }
  if {[dict size $partners] == 0} {
    utl::error FLOW 46 "$name talks to no register"
  }
  foreach corner $corner_names {
    set values {}
    foreach instance [dict keys $partners] {
      lappend values [dict get $registers $instance arrival $corner]
    }
    set average [mean $values]
    set lead [expr {$average - [dict get $ram_arrival $corner]}]
    lappend lines [format "%-34s %-6s %5d %7.1f %9.1f %6.1f" $name $corner_tag($corner) [llength $values] [dict get $ram_arrival $corner] $average $lead]
    if {$lead_limit ne "" && $corner eq $fast_corner && $lead < $lead_limit} {
      lappend failures [format "%s leads its registers by %.1f ps at FF, under %s" $name $lead $lead_limit]
    }
  }
}
if {$rams == 0} {
  utl::error FLOW 47 "the block holds no RAM"
}

# Report
if {$skew_limit ne "" || $lead_limit ne ""} {
  lappend lines ""
  lappend lines "Limits: skew [expr {$skew_limit eq "" ? "none" : "$skew_limit ps"}], RAM lead at FF [expr {$lead_limit eq "" ? "none" : "at least $lead_limit ps"}]"
  foreach failure $failures {
    lappend lines "FAIL $failure"
  }
  lappend lines [expr {[llength $failures] ? "clock report: [llength $failures] failures" : "clock report: pass"}]
}
set channel [open $::env(REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {[llength $failures] > 0} {
  exit 1
}
