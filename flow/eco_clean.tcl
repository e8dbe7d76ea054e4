# The cleanup route (flow/route_clean.tcl) on the kit-update ECO's database,
# with its extraction on the raised capacitance of the kit update. When the
# edit stage routed no net (it found no banned instance), the database is
# taken over unchanged: the block keeps the frozen design's wires.
set routed_file $::env(ECO_ROUTED_NETS)
set channel [open $routed_file]
set routed [string trim [read $channel]]
close $channel
if {![string is integer -strict $routed]} {
  error "$routed_file holds '$routed', not a count of nets"
}
if {$routed == 0} {
  source flow/load.tcl
  puts "the edit stage routed no net; the database goes on unchanged"
  write_db $stage_dir/$design.odb
} else {
  set extraction_rules $::env(ECO_RULES)
  source flow/route_clean.tcl
}
