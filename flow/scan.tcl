# Scan flops: every DFFHQNx1 becomes an SDFHx1 of the same name
source flow/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set plain_master [$db findMaster $plain_flop]
set scan_master [$db findMaster $scan_cell]
set scan_enable [[$block findBTerm scan_en] getNet]

# odb refuses swapMaster between cells with different pins, so each flop is
# made anew under its own name. SI stays open until the chains are stitched
# after global placement.
set swapped 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $plain_master} continue
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "swapped $swapped flops to $scan_cell"

# Any other register would be left out of the chains.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || $master eq $scan_master} continue
  if {[$master isSequential] && ![string match ICG* [$master getName]]} {
    utl::error FLOW 10 "[$inst getName] is a [$master getName] with no scan twin"
  }
}

write_db $stage_dir/$design.odb
