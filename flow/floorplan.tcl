# Floorplan: outline, macros, pins, taps and power grid
source flow/load.tcl

read_constraints

set block [ord::get_db_block]
proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set site_object $found
  }
}
set site_width [microns [$site_object getWidth]]
set row_height [microns [$site_object getHeight]]

# Cell area by unit. Every plain flop is counted at the size of its scan twin,
# because the scan stage swaps them after the floorplan.
set plain_master [[ord::get_db] findMaster $plain_flop]
set scan_master [[ord::get_db] findMaster $scan_cell]
set scan_area [expr {[microns [$scan_master getWidth]] * [microns [$scan_master getHeight]]}]
set macro_area 0.0
set macros {}
foreach unit [concat $unit_prefixes top] {
  set unit_area($unit) 0.0
  set unit_cells($unit) 0
  set unit_flops($unit) 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  set unit top
  set name [string map {\\ {}} [$inst getName]]
  foreach prefix $unit_prefixes {
    if {[string first "$prefix." $name] == 0} {
      set unit $prefix
      break
    }
  }
  if {$master eq $plain_master} {
    set area $scan_area
    incr unit_flops($unit)
  }
  set unit_area($unit) [expr {$unit_area($unit) + $area}]
  incr unit_cells($unit)
}
set cell_area 0.0
set report [open $stage_dir/units.rpt w]
puts $report [format "%-18s %8s %8s %10s" unit cells flops area_um2]
foreach unit [concat $unit_prefixes top] {
  if {$unit_cells($unit) == 0} continue
  puts $report [format "%-18s %8d %8d %10.1f" $unit $unit_cells($unit) $unit_flops($unit) $unit_area($unit)]
  set cell_area [expr {$cell_area + $unit_area($unit)}]
}
puts $report [format "%-18s %8s %8s %10.1f" macros [llength $macros] {} $macro_area]
close $report
puts [exec cat $stage_dir/units.rpt]

# Outline. The core holds cells and macros at the target utilization, four
# times as wide as it is tall, in whole rows and sites.
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {round(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
set core_left $die_margin
set core_bottom $die_margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
puts [format "core at %.0f%% utilization %.3f x %.3f um" [expr {100 * $utilization}] $core_width $core_height]

# The frozen outline stands in for the one derived above
lassign $frozen_core core_width core_height
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set die_width [expr {$core_right + $die_margin}]
set die_height [expr {$core_top + $die_margin}]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" $core_width $core_height \
  $die_width $die_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# Macro columns, west to east. The cache stands as three facing pairs, each
# with its compare slice or pointer select in the channel between the pins.
# Then comes a band for the descent control, dispatcher and register file,
# lane pair A around its channel, the centre column with the fill unit and the
# merge, and lane pair B. With three lanes the third buffer stands alone at
# the east edge, its pins facing the centre column, where its lane then sits.
set ram_master [[ord::get_db] findMaster $ram_cell]
set ram_width [microns [$ram_master getWidth]]
set ram_height [microns [$ram_master getHeight]]
proc macro_named {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLOW 2 "macro $name is missing"
  }
  return $inst
}
set cache_pairs {
  {u_descent.u_cache.u_sep0.u_ram u_descent.u_cache.u_sep1.u_ram}
  {u_descent.u_cache.u_sep2.u_ram u_descent.u_cache.u_sep3.u_ram}
  {u_descent.u_cache.u_ptr0.u_ram u_descent.u_cache.u_ptr1.u_ram}
}
set lane_buffers {}
foreach inst $macros {
  if {[string match {g_lane*.u_lane.u_buf.u_ram} [$inst getName]]} {
    lappend lane_buffers [$inst getName]
  }
}
set lane_buffers [lsort -dictionary $lane_buffers]
set lanes [llength $lane_buffers]
if {$lanes ni {3 4}} {
  utl::error FLOW 9 "$lanes lane buffers, where the floorplan takes 3 or 4"
}

# Band widths. The cache channels hold only compare slices of about a hundred
# cells each, so they get the minimum channel, which still leaves rows long
# enough for taps and room for hold buffers at the macro pins. The rest of the
# width goes to the four logic bands in proportion to their cell area, so
# that they fill to the same density. The centre column must also span the
# AXI pins, which may not stand behind a macro.
proc lane_area {first last} {
  global unit_area lanes
  set area 0.0
  for {set lane $first} {$lane <= $last && $lane < $lanes} {incr lane} {
    set area [expr {$area + $unit_area(g_lane\[$lane\].u_lane)}]
  }
  return $area
}
set band_area(control) [expr {$unit_area(u_descent) + $unit_area(u_dispatch) + $unit_area(u_csr) + $unit_area(top)}]
set band_area(lane_a) [lane_area 0 1]
set band_area(centre) [expr {$unit_area(u_fill) + $unit_area(u_merge)}]
if {$lanes == 4} {
  set band_area(lane_b) [lane_area 2 3]
  set bands {control lane_a centre lane_b}
} else {
  set band_area(centre) [expr {$band_area(centre) + [lane_area 2 2]}]
  set bands {control lane_a centre}
}
set vertical_pitch [expr {$pin_pitch_tracks * 0.048}]
set axi_span [expr {[llength [get_ports axi_*]] * $vertical_pitch}]
foreach band $bands {
  set band_min($band) $min_channel
}
set band_min(centre) [expr {max($min_channel, $axi_span + 2 * $macro_halo)}]

set macro_count [expr {6 + $lanes}]
set free_width [expr {$core_width - $macro_count * $ram_width - 3 * $min_channel}]
set fixed {}
while 1 {
  set share_width $free_width
  set share_area 0.0
  foreach band $bands {
    if {$band in $fixed} {
      set share_width [expr {$share_width - $band_width($band)}]
    } else {
      set share_area [expr {$share_area + $band_area($band)}]
    }
  }
  set changed 0
  foreach band $bands {
    if {$band in $fixed} continue
    set band_width($band) [expr {$share_width * $band_area($band) / $share_area}]
    if {$band_width($band) < $band_min($band)} {
      set band_width($band) $band_min($band)
      lappend fixed $band
      set changed 1
    }
  }
  if {!$changed} break
}
foreach band $bands {
  set band_width($band) [expr {floor($band_width($band) / $site_width) * $site_width}]
  puts [format "band %-8s %8.1f um2 %7.2f um at equal density" $band $band_area($band) $band_width($band)]
}

# The frozen widths stand in for these, and the east lane band takes the rest
foreach {band sites} $frozen_band_sites {
  set band_width($band) [expr {$sites * $site_width}]
  puts [format "band %-8s %7.2f um frozen" $band $band_width($band)]
}

# Every macro stands upright and flush with the south core edge. MY puts the
# pins on the east edge, R0 on the west edge.
set x $core_left
set placements {}
foreach pair $cache_pairs {
  lappend placements [list [lindex $pair 0] $x MY]
  set x [expr {$x + $ram_width + $min_channel}]
  lappend placements [list [lindex $pair 1] $x R0]
  set x [expr {$x + $ram_width}]
}
set band_left(control) $x
set x [expr {$x + $band_width(control)}]
lappend placements [list [lindex $lane_buffers 0] $x MY]
set x [expr {$x + $ram_width}]
set band_left(lane_a) $x
set x [expr {$x + $band_width(lane_a)}]
lappend placements [list [lindex $lane_buffers 1] $x R0]
set x [expr {$x + $ram_width}]
set band_left(centre) $x
if {$lanes == 4} {
  set x [expr {$x + $band_width(centre)}]
  lappend placements [list [lindex $lane_buffers 2] $x MY]
  set x [expr {$x + $ram_width}]
  set band_left(lane_b) $x
}
# The last buffer takes up what rounding left over and ends at the east edge.
set x [expr {$core_right - $ram_width}]
lappend placements [list [lindex $lane_buffers end] $x R0]
if {$lanes == 4} {
  set band_width(lane_b) [expr {$x - $band_left(lane_b)}]
} else {
  set band_width(centre) [expr {$x - $band_left(centre)}]
}

foreach placement $placements {
  lassign $placement name left orientation
  set inst [macro_named $name]
  place_macro -macro_name [$inst getName] -location [list $left $core_bottom] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Macro legality
set core_box [$block getCoreArea]
set placed {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    utl::error FLOW 3 "macro $name is not placed"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    utl::error FLOW 4 "macro $name is turned to [$inst getOrient]"
  }
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
      [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    utl::error FLOW 5 "macro $name lies outside the core"
  }
  set grid [[ord::get_db_tech] getManufacturingGrid]
  lassign [$inst getLocation] left bottom
  if {$left % $grid != 0 || $bottom % $grid != 0} {
    utl::error FLOW 6 "macro $name is off the manufacturing grid"
  }
  set pin_box [[$inst findITerm clk] getBBox]
  lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] origin count step
  if {(([$pin_box yMin] + [$pin_box yMax]) / 2 - $origin) % $step != 0} {
    utl::error FLOW 11 "pins of macro $name are off the M4 tracks"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLOW 7 "macro $name overlaps [$other getName]"
    }
  }
  lappend placed $inst
}

# Pins. Commands enter over the dispatcher and records leave over the merge
# on the north edge, AXI sits on the south edge between the lane pairs, and
# the register port, clocks, resets and scan enter on the west edge above the
# cache macros.
proc pin_span {ports centre minimum} {
  global vertical_pitch die_width
  set width [expr {max($minimum, 1.2 * [llength $ports] * $vertical_pitch)}]
  set left [expr {max(1.0, $centre - $width / 2)}]
  set right [expr {min($die_width - 1.0, $left + $width)}]
  return [format "%.3f-%.3f" $left $right]
}
set command_ports [get_ports cmd_*]
set record_ports [get_ports rec_*]
set axi_ports [get_ports axi_*]
set west_ports [get_ports {csr_* core_clk reg_clk core_rst_n reg_rst_n scan_*}]
set control_centre [expr {$band_left(control) + $band_width(control) / 2}]
set centre_centre [expr {$band_left(centre) + $band_width(centre) / 2}]
set axi_left [expr {$band_left(centre) + $macro_halo}]
set axi_right [expr {$band_left(centre) + $band_width(centre) - $macro_halo}]
set west_bottom [expr {$core_bottom + $ram_height + $macro_halo}]
set west_top [expr {$core_top - $macro_halo}]

set_io_pin_constraint -pin_names $command_ports -region top:[pin_span $command_ports $control_centre $band_width(control)]
set_io_pin_constraint -pin_names $record_ports -region top:[pin_span $record_ports $centre_centre $band_width(centre)]
set_io_pin_constraint -pin_names $axi_ports -region bottom:[format "%.3f-%.3f" $axi_left $axi_right]
set_io_pin_constraint -pin_names $west_ports -region left:[format "%.3f-%.3f" $west_bottom $west_top]
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer \
  -min_distance $pin_pitch_tracks -min_distance_in_tracks

# Taps, and rows cut back by the halo around each macro
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

# Power grid. Rails on M1 and M2, straps on M5 and M6 over cells and macros,
# wide straps on M8 and M9. The M9 straps are the block's supply pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
lassign $m5_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $m6_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $m8_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M8 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $m9_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M9 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# M6 and M8 both run east-west, so M8 lands on the M5 straps. The stacked
# vias need the wider cut pitch, or V6 and V7 break spacing.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $m5_m8_cut_pitch
# Between M8 and M9 the default via array breaks the GDS wire rules.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# The macros bring their supply on M4 rows across their width. M5 straps over
# each macro land on those rows and carry them up to the core M6 straps.
define_pdn_grid -name rams -macro -cells $ram_cell -orient {R0 MY MX R180} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
lassign $ram_strap width spacing pitch offset
add_pdn_stripe -grid rams -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}
pdngen

# Supply check. Every supply pin must be on its net and every net in one piece.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      utl::error FLOW 8 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $stage_dir/$design.odb
