# Run r16's post-route trial (not in the flow): repeaters on the long wires
# of the routed tree, the changed nets routed again with every other net
# held (flow/eco_route.tcl). It ran once on run r15's detailed route
# database, from the repository root, with STAGE_DIR holding the swap
# stage's extraction of that database as routed.spef.
#
# On the extracted wires of run r15 the wire from clkbuf_1_1_0_core_clk into
# the clock gates of lanes 2 and 3 took 47 ps at SS and 44 ps at FF, and a
# dozen more tree nets 12 to 36 ps. A wire's delay is nearly the same at
# both corners while a cell's falls to about 0.54 of it at FF, so registers
# behind long wires come relatively late at FF, and no choice of threshold
# flavour in the tree (the swap stage's balance) can move one corner without
# the other. Here every load of a core_clk tree net whose extracted wire
# delay at SS exceeds repeat_wire_ps moves to a buffer placed among its
# neighbours, fed over repeaters at most repeat_segment_um apart. Only the
# changed nets are routed again (flow/eco_route.tcl); the fill goes back.
source flow/load.tcl
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set top_layer [lindex $signal_layers end]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
source flow/clock_pad.tcl
source flow/eco_route.tcl

set repeat_wire_ps 12.0
set repeat_cluster_um 20.0
set repeat_segment_um 40.0
set repeat_master [$db findMaster BUFx12f_ASAP7_75t_L]

foreach corner $corner_names {
  read_spef -corner $corner $stage_dir/routed.spef
}
read_constraints
foreach corner $corner_names {
  read_spef -corner $corner $stage_dir/routed.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Loads that keep their place: RAMs and the buffers that feed and drive
# their clock pins, so that no RAM's lead moves.
proc kept_load {inst} {
  set name [$inst getName]
  return [expr {[[$inst getMaster] isBlock] || [string match clock_feed_* $name] || [string match *u_ram_clock $name]}]
}

# Far loads of every tree net, by net, in tree order
set far {}
set root [[$block findBTerm $core_clock] getNet]
foreach net [branch_nets $root] {
  set driver [driver_of $net]
  if {$driver eq "" || $net eq $root} continue
  set start [arrival_at [pin_of $driver] $core_clock]
  if {[dict size $start] < 2} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [kept_load [$iterm getInst]]} continue
    set end [arrival_at [pin_of $iterm] $core_clock]
    if {[dict size $end] < 2} continue
    set wire [expr {[dict get $end WC] - [dict get $start WC]}]
    if {$wire > $repeat_wire_ps} {
      lappend loads [list $iterm $wire]
    }
  }
  if {[llength $loads]} {
    dict set far [$net getName] $loads
    puts [format "%s: %d loads over %.1f ps of wire at SS, the farthest %.1f ps" [$net getName] [llength $loads] $repeat_wire_ps \
      [tcl::mathfunc::max {*}[lmap load $loads {lindex $load 1}]]]
  }
}
if {[dict size $far] == 0} {
  utl::error FLOW 70 "no tree net has a load over $repeat_wire_ps ps of wire; the extraction was not read"
}

# Fill out, incremental global route open
eco_begin

proc location {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list $x $y]
}

set repeat_count 0
proc new_repeater {input_net x y rule} {
  global block repeat_master repeat_count
  incr repeat_count
  while {[$block findInst clock_repeat_$repeat_count] ne "NULL"} {
    incr repeat_count
  }
  set inst [odb::dbInst_create $block $repeat_master clock_repeat_$repeat_count]
  set net [odb::dbNet_create $block clock_repeat_net_$repeat_count]
  $net setSigType CLOCK
  if {$rule ne "NULL"} {
    $net setNonDefaultRule $rule
  }
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

# Far loads gather round the farthest one left, within repeat_cluster_um.
# Each group gets a buffer at its centre, fed from the net's driver over
# repeaters placed evenly on the way.
set cluster_dbu [expr {$repeat_cluster_um * $units}]
set segment_dbu [expr {$repeat_segment_um * $units}]
set moved 0
dict for {name loads} $far {
  set net [$block findNet $name]
  set rule [$net getNonDefaultRule]
  lassign [[[driver_of $net] getInst] getLocation] dx dy
  set left [lsort -real -decreasing -index 1 $loads]
  while {[llength $left]} {
    lassign [location [lindex [lindex $left 0] 0]] sx sy
    set group {}
    set rest {}
    foreach load $left {
      lassign [location [lindex $load 0]] x y
      if {abs($x - $sx) + abs($y - $sy) <= $cluster_dbu} {
        lappend group [lindex $load 0]
      } else {
        lappend rest $load
      }
    }
    set left $rest
    set cx 0.0
    set cy 0.0
    foreach iterm $group {
      lassign [location $iterm] x y
      set cx [expr {$cx + $x}]
      set cy [expr {$cy + $y}]
    }
    set cx [expr {$cx / [llength $group]}]
    set cy [expr {$cy / [llength $group]}]
    set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
    set segments [expr {max(1, int(ceil($distance / $segment_dbu)))}]
    set feed $net
    for {set i 1} {$i < $segments} {incr i} {
      set f [expr {double($i) / $segments}]
      set feed [new_repeater $feed [expr {$dx + $f * ($cx - $dx)}] [expr {$dy + $f * ($cy - $dy)}] $rule]
    }
    set feed [new_repeater $feed $cx $cy $rule]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $feed
      incr moved
    }
    puts [format "%s: %d loads to %s, %.1f um from the driver over %d buffers" $name [llength $group] [$feed getName] \
      [expr {$distance / $units}] $segments]
  }
}
puts "$repeat_count repeaters, $moved loads moved"

eco_legalize
set touched [llength [eco_changed_nets]]
eco_route $stage_dir 14 4 1
source flow/fill.tcl
filler_placement $fill_cells
check_placement -verbose
global_connect
set channel [open $stage_dir/routed_nets.txt w]
puts $channel $touched
close $channel
write_db $stage_dir/$design.odb
