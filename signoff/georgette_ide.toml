# Georgette-IDE sign-off configuration
include = ["signoff/georgette_ide.limits.toml", "signoff/georgette_ide_common.toml"]
design = "design.json"

[files]
# The layout is the ECO stage's output, which is the routed layout itself when nothing was to repair.
synth = "build/flow/results/asap7/georgette_ide/base/1_2_yosys.v"
def = "build/flow/results/asap7/georgette_ide/eco/6_final.def"
gds = "build/flow/results/asap7/georgette_ide/eco/6_final.gds"
