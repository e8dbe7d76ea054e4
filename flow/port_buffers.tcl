# Every port that switches gets a buffer at its pin: an input whose net
# reaches more than buffers and inverters, and an output driven straight from
# a register or a gate. The port keeps its net, and the cells behind it move
# to a new one. The clock ports are left to the tree builder: before the tree
# their nets are not yet marked as clocks.
proc buffer_port {bterm side} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  set port [string map {"\\" "" "\[" _ "\]" ""} [$bterm getName]]
  set inner [odb::dbNet_create $block ${port}_$side]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  set master [[ord::get_db] findMaster [lindex $::port_buffer_cell 0]]
  set buffer [odb::dbInst_create $block $master port_buffer_$port]
  set input [$buffer findITerm [lindex $::port_buffer_cell 1]]
  set output [$buffer findITerm [lindex $::port_buffer_cell 2]]
  if {$side eq "inside"} {
    $input connect $net
    $output connect $inner
  } else {
    $input connect $inner
    $output connect $net
  }
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
}

set inputs 0
set outputs 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {CLOCK POWER GROUND}} continue
  if {[$bterm getName] in [list $::core_clock $::register_clock]} continue
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    set cell [[[$iterm getInst] getMaster] getName]
    if {[$iterm isOutputSignal]} {
      set driver $cell
    } else {
      lappend loads $cell
    }
  }
  if {[$bterm getIoType] eq "INPUT"} {
    if {[lsearch -regexp -not $loads {^(BUF|INV)}] < 0} continue
    buffer_port $bterm inside
    incr inputs
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    if {$driver eq "" || [regexp {^(BUF|INV|TIE)} $driver]} continue
    buffer_port $bterm driver
    incr outputs
  }
}
puts "buffers at $inputs input and $outputs output ports"
