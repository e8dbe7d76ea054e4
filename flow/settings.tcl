# Flow settings of the range scan engine, by stage

# Design
set design rse
set core_clock core_clk
set register_clock reg_clk

# Kit
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set ram_cell fakeram_256x128

# LVT comes first, so flops, clock buffers, taps and ties are LVT. Synthesis
# maps to LVT and RVT. The repairs may also take SLVT for logic (the
# specification caps it at 25% of cells), but never for a flop. After routing,
# the swap stage moves more logic to SLVT without moving a pin or a wire, since
# the three flavours share their layouts. The placer fills beside each cell
# with fillers of its own implant, so fill takes every flavour.
set vt_flavours {L R SL}
set synthesis_vt_flavours {L R}
set repair_vt_flavours {L R SL}
set fill_vt_flavours {L R SL}
set primary_vt [lindex $vt_flavours 0]

# The SS and FF views are the flow corners WC and BC. The RAM has only a
# typical view, read in both corners and derated by 10% in the SDC.
set corner_names {WC BC}
array set corner_tag {WC SS BC FF}
set cell_lib_templates {
  asap7sc7p5t_AO_FLAVOURVT_CORNER_nldm_211120.lib.gz
  asap7sc7p5t_INVBUF_FLAVOURVT_CORNER_nldm_220122.lib.gz
  asap7sc7p5t_OA_FLAVOURVT_CORNER_nldm_211120.lib.gz
  asap7sc7p5t_SEQ_FLAVOURVT_CORNER_nldm_220123.lib
  asap7sc7p5t_SIMPLE_FLAVOURVT_CORNER_nldm_211120.lib.gz
}

# Every flop maps to DFFHQNx1, the only plain flop with a scan twin (SDFHx1),
# and the scan stage brings in SDFHx1 itself. Clock gates come only from the
# RTL. The platform bars the xp cells to ease routing, and so do we.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DFFASRHQN* DHL* DLL*
  DFF*_ASAP7_75t_SL
}

# Synthesis
set clock_period_ps 1111
set tie_high_cell "TIEHIx1_ASAP7_75t_$primary_vt H"
set tie_low_cell "TIELOx1_ASAP7_75t_$primary_vt L"
set port_buffer_cell "BUFx2_ASAP7_75t_$primary_vt A Y"

# Units by instance name, for the area report and the channel widths
set unit_prefixes {
  u_csr u_dispatch u_descent u_fill u_merge
  g_lane[0].u_lane g_lane[1].u_lane g_lane[2].u_lane g_lane[3].u_lane
}

# Floorplan
set utilization 0.52
set utilization_tolerance 0.01
set aspect_ratio 4.0
# Outline and logic band widths (in sites) as the scan-inserted netlist of
# the RTL at freeze gave them at 52%. The floorplan keeps them for a later
# RTL, so that the outline, the macros and the pins stay where they were laid.
set frozen_core {485.622 121.230}
set frozen_band_sites {control 533 lane_a 1795 centre 662}
# Eight rows of margin, which also puts the pins of a macro that is flush with
# the core edge on M4 tracks. A channel of 20 um keeps rows of 16 um inside the
# halos, with a tap at each end and room for hold buffers at the RAM pins.
set die_margin 2.16
set macro_halo 2.0
set min_channel 20.0
# Pins stand on every second track.
set pin_pitch_tracks 2
set horizontal_pin_layer M4
set vertical_pin_layer M5
set tap_distance 25
set min_row_width 5.0
set tap_cell TAPCELL_ASAP7_75t_$primary_vt
set signal_layers {M1 M7}
set supply_pin_layer M9

# Power grid: width, spacing, pitch and offset of each strap pair
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {0.12 0.072 5.4 0.300}
set m6_strap {0.288 0.096 5.4 0.513}
# The M6 landing of each M5 to M8 via stack is as tall as the M8 strap is
# wide, and M6 may be no wider than 640 nm, so the M8 straps stay at 0.6 um.
# Straps with edges longer than 1 um need 1 um of spacing on M8 and M9.
set m8_strap {0.6 1.0 5.4 2.0}
set m9_strap {1.6 1.6 10.0 6.0}
set ram_strap {0.12 0.072 2.7 1.0}
set m5_m8_cut_pitch {0.078 0.078}
set m8_m9_cut_pitch {0.114 0.114}

# Scan
set scan_chains 16
set scan_cell SDFHx1_ASAP7_75t_$primary_vt
set plain_flop DFFHQNx1_ASAP7_75t_$primary_vt
set chain_balance_tolerance 1

# Placement. Clock wires are estimated on M5, where the tree will run.
set threads 8
# A second run beside the main one takes fewer threads. Results repeat only at
# the same count.
if {[info exists ::env(FLOW_THREADS)]} {
  set threads $::env(FLOW_THREADS)
}
set place_density 0.62
set clock_wire_layer M5
# The setup margin covers the change from global-route estimates to the
# extracted wires (22 ps in run r06) before the post-route repair.
set setup_margin_ps 30
set hold_margin_ps 10
set max_utilization 0.70
# Loads per net that the repairs before routing leave, as a flow limit only
# (the constraints set none). A buffer with many loads spread over tens of
# microns is routed on M2 and M3 with a via pair at nearly every load, and
# the estimates before routing miss most of that wire's resistance: on run
# r20's extracted wires, nets of 42, 94 and 96 loads reached 337 to 425 ps at
# their far pins from drivers whose own edges were 29 to 101 ps, where the
# placement estimate had given them 87 to 169 ps. No stage after routing can
# add the buffer that such a pin needs. The limit of 40 splits nets of that
# kind: 808 nets have more loads on run r23's placement without a limit (a
# count on a scratch run). A limit of 24 split 1,691 nets with 3,271 buffers,
# and left the global route stage's first route with 5.2 times the negative
# setup slack and 1.3 times the hold endpoints of no limit (scratch runs).
set repair_max_fanout 40
