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
