# Clock domains and synchronizer stages of the scan flops

# Port that drives a net through buffers and clock gates, or "" if logic
# lies between
proc source_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc clock_port {inst} {
  set port [source_port [[$inst findITerm CLK] getNet]]
  if {$port eq ""} {
    utl::error FLOW 21 "clock of [$inst getName] comes from no port"
  }
  return $port
}

# A flop that samples another clock's flop or a reset pin within two gates
# of its D input is the first stage of a synchronizer. No chain may end on
# one, because scan_out would then load it.
proc first_stage {inst} {
  set clock [clock_port $inst]
  set nets [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set inputs {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] in {core_rst_n reg_rst_n}} {
          return 1
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set clock_pin [$driver findITerm CLK]
        if {$clock_pin ne "NULL" && [[$driver getMaster] isSequential]} {
          if {[clock_port $driver] ne $clock} {
            return 1
          }
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend inputs [$input getNet]
          }
        }
      }
    }
    set nets $inputs
  }
  return 0
}

