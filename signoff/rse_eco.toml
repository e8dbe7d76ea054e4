# Sign-off configuration of the range scan engine after the kit-update ECO
include = "signoff/rse.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/rse/synth/rse.v"
odb = "build/rse/eco/rse.odb"
gds = "build/rse/eco/rse.gds"

# The kit update raises wire capacitance, so every corner is extracted with
# the scaled rules that make writes at build time.
[[corner]]
name = "SS"
role = "slow"
rcx = "build/rse/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/rse/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/rse/kit/rcx_patterns.rules"

# The floorplan, the ports and their pins, and the clock tree stand as in the
# frozen design. Cell placement is not kept, because the ECO removes the
# banned cells and legalizes the cells that repair adds or resizes, and an
# exception would have to name each of them. Macro places are held instead by
# the ECO script, which stops when a macro moves, and by scripts/eco_check.py.
[frozen]
start = "build/rse/final/rse.odb"
keep = ["outline", "pins", "pin_order", "ports", "clock_tree"]

# Size of the ECO, to be read beside its own report (eco_report.csv). That no
# banned cell is left and that the report lists every changed instance is
# checked by scripts/eco_check.py in make eco-signoff.
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_removed + cells_resized + cells_moved"

# The ECO's LEF abstract and Liberty models, committed under views/ for the
# chip's integration, equal those that make eco-views builds
[[rebuilt]]
committed = "views/rse.lef"
built = "build/rse/views_eco/rse.lef"

[[rebuilt]]
committed = "views/rse_*.lib"
built = "build/rse/views_eco/rse_*.lib"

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

# Resets. In function each pin reaches only its own reset synchronizer. Shift
# mode only shifts the chains, so it has no entry.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken in by rse_reset_sync in its own domain"

# Register port handshake between reg_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_csr.request", "u_csr.done"]
reason = "four-phase request and acknowledge of the register port, each through a two-flop rse_sync"

[[crossing]]
scheme = "qualified"
from = ["u_csr.held_write", "u_csr.held_addr", "u_csr.held_wdata", "u_csr.read_data", "u_csr.read_error"]
reason = "held from before the request rises until the acknowledge falls, and sampled only behind the synchronized request or acknowledge"

# Fixed AXI fields: every read is of 32-byte beats, INCR, cacheable and
# unprivileged, on ARID 0 or 1, and starts on a 64-byte boundary.
[[allow]]
what = "constant_output"
names = ["axi_arsize", "axi_arburst", "axi_arcache", "axi_arprot", "axi_arid[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]"]
reason = "the AXI read master uses fixed size, burst, cache and protection, two IDs, and 64-byte aligned addresses"

[[allow]]
what = "unread_input"
names = ["axi_rresp[0]", "cmd_data[450]", "cmd_data[451]", "cmd_data[452]", "cmd_data[453]", "cmd_data[454]", "cmd_data[455]", "cmd_data[456]", "cmd_data[457]", "cmd_data[458]", "cmd_data[459]", "cmd_data[460]", "cmd_data[461]", "cmd_data[462]", "cmd_data[463]", "cmd_data[464]", "cmd_data[465]", "cmd_data[466]", "cmd_data[467]", "cmd_data[468]", "cmd_data[469]", "cmd_data[470]", "cmd_data[471]", "cmd_data[472]", "cmd_data[473]", "cmd_data[474]", "cmd_data[475]", "cmd_data[476]", "cmd_data[477]", "cmd_data[478]", "cmd_data[479]", "cmd_data[480]", "cmd_data[481]", "cmd_data[482]", "cmd_data[483]", "cmd_data[484]", "cmd_data[485]", "cmd_data[486]", "cmd_data[487]", "cmd_data[488]", "cmd_data[489]", "cmd_data[490]", "cmd_data[491]", "cmd_data[492]", "cmd_data[493]", "cmd_data[494]", "cmd_data[495]", "cmd_data[496]", "cmd_data[497]", "cmd_data[498]", "cmd_data[499]", "cmd_data[500]", "cmd_data[501]", "cmd_data[502]", "cmd_data[503]", "cmd_data[504]", "cmd_data[505]", "cmd_data[506]", "cmd_data[507]", "cmd_data[508]", "cmd_data[509]", "cmd_data[510]", "cmd_data[511]"]
reason = "RRESP bit 0 only tells EXOKAY from OKAY, and command bits 511 to 450 are reserved and ignored"
