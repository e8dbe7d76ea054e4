# Range scan engine, functional mode (ps, fF)

set core_period 1111
set register_period 10000

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan controls are low in function.
set_case_analysis 0 [get_ports scan_en]
# Scan mode is low in function, so each reset comes from its synchronizer.
set_case_analysis 0 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The RAM has a typical view only, so it gets twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 8 [get_ports axi_* -filter "direction == output"]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set register_outside [at_mean_arrival reg_clk]

# Command port, north edge
set_input_delay {*}$core_outside -max 450 [get_ports {cmd_valid cmd_data*}]
set_input_delay {*}$core_outside -min 0 [get_ports {cmd_valid cmd_data*}]
set_output_delay {*}$core_outside -max 450 [get_ports cmd_ready]
set_output_delay {*}$core_outside -min 0 [get_ports cmd_ready]

# Record port, north edge
set_input_delay {*}$core_outside -max 450 [get_ports rec_tready]
set_input_delay {*}$core_outside -min 0 [get_ports rec_tready]
set_output_delay {*}$core_outside -max 450 [get_ports {rec_tvalid rec_tdata* rec_tid* rec_tuser* rec_tlast}]
set_output_delay {*}$core_outside -min 0 [get_ports {rec_tvalid rec_tdata* rec_tid* rec_tuser* rec_tlast}]

# AXI4 read master, south edge
set_input_delay {*}$core_outside -max 600 [get_ports axi_* -filter "direction == input"]
set_input_delay {*}$core_outside -min 0 [get_ports axi_* -filter "direction == input"]
set_output_delay {*}$core_outside -max 600 [get_ports axi_* -filter "direction == output"]
set_output_delay {*}$core_outside -min 0 [get_ports axi_* -filter "direction == output"]

# Register port, west edge
set_input_delay {*}$register_outside -max 4000 [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set_input_delay {*}$register_outside -min 0 [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set_output_delay {*}$register_outside -max 4000 [get_ports {csr_ack csr_rdata* csr_error}]
set_output_delay {*}$register_outside -min 0 [get_ports {csr_ack csr_rdata* csr_error}]

# Scan ports
source [file join [file dirname [info script]] rse_scan_ports.sdc]

# Each reset pin is asynchronous and only reaches the first flop of its own
# rse_reset_sync here. The bound keeps the pin-to-flop wire short, and hold is
# not checked because the second flop filters a late arrival.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {core_rst_n reg_rst_n}]
# No hold check on the reset pins, as above.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# The register request crosses to core_clk through rse_sync, while address,
# data and write are held by the four-phase handshake. Every path only has to
# land within one core_clk period, well inside the two synchronizer edges.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Hold across the crossing is not checked, because the receiver samples only
# after the synchronized request or acknowledge.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# The acknowledge crosses back through rse_sync on reg_clk, and the read data
# and error are held until the core side sees the request fall.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks reg_clk]
# No hold check from core to register side, as above.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
