# Georgette-IDE sign-off configuration
include = "signoff/georgette_ide.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[files]
synth = "build/flow/results/asap7/georgette_ide/base/1_synth.v"
def = "build/flow/results/asap7/georgette_ide/base/6_final.def"
gds = "build/flow/results/asap7/georgette_ide/base/6_final.gds"
