# SLVT share of the standard cells, and no SLVT flop at an SRAM input
read_db $::env(ODB)

set block [ord::get_db_block]
# Fillers, decaps and taps hold no logic, so they count on neither side.
set cells 0
set slvt 0
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    incr physical
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "SLVT %d of %d logic cells, %.2f%% (%d fillers, decaps and taps not counted)" $slvt $cells $share $physical]
set failures 0
if {$share > 25.0} {
  puts "FAIL SLVT share above 25%"
  incr failures
}

# Buffers and inverters are passed on the way back from each RAM input.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    for {set depth 0} {$depth < 20} {incr depth} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq ""} break
      set master [[$driver getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach term [$driver getITerms] {
          if {[$term isInputSignal]} {
            set net [$term getNet]
          }
        }
        continue
      }
      if {[[$driver getMaster] isSequential] && [string match *_SL $master]} {
        puts "FAIL [$driver getName] ($master) drives [$inst getName]/[[$iterm getMTerm] getName]"
        incr failures
      }
      break
    }
  }
}
if {$failures > 0} {
  exit 1
}
