# Test input for the kit-update ECO's replacement of banned cells: a copy of
# a routed database in which cells of the design are replaced, in place and
# with their names, by banned cells of equal logic. The frozen design holds
# no banned cell, so without such a copy the replacement never runs.
#
#   AO33x2 to AO333x2 and OA33x2 to OA333x2, the C inputs tied to the A
#     inputs' nets (A1A2A3 + B1B2B3 + A1A2A3 is the AO33 function, and
#     likewise for OA), LVT
#   BUFx2 to HB1xp67 and HB2xp67, INVx1 to INVxp33, all SLVT (the smallest
#     SLVT buffers and inverter)
#
# The first instances by name of each source cell that drive a signal net are
# taken, so the copy is the same on every run. The banned cells are wider
# than some of the cells they replace and overlap their neighbours; the ECO
# replaces them before it legalizes. Wires stay as routed. Writes the
# database, its DEF and planted.csv (instance, old cell, new cell) to
# STAGE_DIR; stops if a source cell has too few instances or a banned cell is
# not in the banned list (ECO_BANNED).
source flow/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]

set channel [open $::env(ECO_BANNED)]
set banned_names [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*(#|$)}]
close $channel

# Source cell, banned cell, count, and the banned cell's extra inputs with
# the source pin whose net each takes
set plan {
  {AO33x2_ASAP7_75t_L AO333x2_ASAP7_75t_L 4 {C1 A1 C2 A2 C3 A3}}
  {OA33x2_ASAP7_75t_L OA333x2_ASAP7_75t_L 2 {C1 A1 C2 A2 C3 A3}}
  {BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_SL 4 {}}
  {BUFx2_ASAP7_75t_R HB2xp67_ASAP7_75t_SL 3 {}}
  {INVx1_ASAP7_75t_L INVxp33_ASAP7_75t_SL 3 {}}
}

proc drives_signal {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      return [expr {$net ne "NULL" && [$net getSigType] eq "SIGNAL"}]
    }
  }
  return 0
}

set rows {}
foreach entry $plan {
  lassign $entry source target count extra
  if {$target ni $banned_names} {
    utl::error FLOW 80 "$target is not in the banned list $::env(ECO_BANNED)"
  }
  set master [$db findMaster $target]
  if {$master eq "NULL"} {
    utl::error FLOW 81 "no master $target"
  }
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $source && [drives_signal $inst]} {
      lappend names [$inst getName]
    }
  }
  set names [lsort $names]
  if {[llength $names] < $count} {
    utl::error FLOW 82 "only [llength $names] instances of $source drive a signal net, $count asked for"
  }
  foreach name [lrange $names 0 [expr {$count - 1}]] {
    set old [$block findInst $name]
    set location [$old getLocation]
    set orient [$old getOrient]
    set nets {}
    foreach iterm [$old getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    foreach {pin from} $extra {
      dict set nets $pin [dict get $nets $from]
    }
    odb::dbInst_destroy $old
    set new [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      set iterm [$new findITerm $pin]
      if {$iterm eq "NULL"} {
        utl::error FLOW 83 "$target has no pin $pin"
      }
      $iterm connect $net
    }
    $new setOrient $orient
    $new setLocation {*}$location
    $new setPlacementStatus PLACED
    lappend rows [list $name $source $target]
  }
}
global_connect

set channel [open $stage_dir/planted.csv w]
puts $channel "instance,old_cell,new_cell"
foreach row $rows {
  puts $channel [join $row ,]
}
close $channel
puts "[llength $rows] banned instances planted"
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
