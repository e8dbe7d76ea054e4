# Fill, supply connections and the final views
source flow/load.tcl

# Every empty site gets a filler or decap, so the rows stay continuous. The
# detailed route stage has filled the rows already, so that the router saw the
# decaps' metal; this places nothing unless a site was left empty.
source flow/fill.tcl
filler_placement $fill_cells
check_placement -verbose
global_connect

# Port bits read from a netlist with escaped scalar ports carry escaped
# brackets. Named as bus bits, they are written back as the RTL's vector ports.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bit [string map {"\\\[" "\[" "\\\]" "\]"} $name]
  if {$bit eq $name} continue
  if {[$block findNet $bit] ne "NULL" || [$block findBTerm $bit] ne "NULL"} {
    error "port $name: the name $bit is taken"
  }
  set net [$bterm getNet]
  $bterm rename $bit
  if {[$net getName] eq $name} {
    $net rename $bit
  }
}

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
report_design_area
