# Sign-off configuration of the range scan engine, flat
include = "signoff/rse.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/rse/synth/rse.v"
odb = "build/rse/final/rse.odb"
gds = "build/rse/final/rse.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rse_shift.sdc"]

# Scan ports: shift runs at 10 ns, and in function the chains are idle
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

# Functional ports keep their budgets in shift mode, where the SDC holds them
# at the same delays against the 10 ns clocks
[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "rec_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan is stitched by the flow after global placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop to its scan twin and stitches 16 chains after global placement"
