# Range scan engine, limits from the specification
kind = "block"
kit = "asap7"

# planned size, as a ceiling
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power at full rate
[power]
macro_mw.fakeram_256x128 = 4.0

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Command and record ports, north edge
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# AXI4 read master, south edge
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
load_ff = 8

# Register port, west edge, on reg_clk
[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Throughput and descent latency, from the testbench's workload run
[[goal]]
figure = "bench_leaf_cycles"
max = 132

[[goal]]
figure = "bench_record_pct"
min = 95

[[goal]]
figure = "bench_level_cycles"
max = 7

# Outline fixed at RTL freeze: 4:1 at 52% starting utilization of the frozen
# netlist (core 485.622 x 121.230 um, die 489.942 x 125.550 um)
[[goal]]
figure = "die_area_um2"
max = 61513
