# Georgette-IDE sign-off configuration
include = ["signoff/georgette_ide.limits.toml", "signoff/georgette_ide_common.toml"]
design = "design.json"

# Timing modes, with clk_core's period in ps for the constraints
# The flow's SDC leaves scan_en free, and each mode holds it by case analysis.
[[mode]]
name = "func"
sdc = ["constraints/georgette_ide.func.sdc", "constraints/georgette_ide.func_case.sdc"]
vars = { CORE_PERIOD_PS = "943" }

[[mode]]
name = "shift"
sdc = ["constraints/georgette_ide.shift.sdc"]
vars = { CORE_PERIOD_PS = "943" }

[files]
# The layout is the ECO stage's output, which is the routed layout itself when nothing was to repair.
synth = "build/flow/results/asap7/georgette_ide/base/1_2_yosys.v"
def = "build/flow/results/asap7/georgette_ide/eco/6_final.def"
gds = "build/flow/results/asap7/georgette_ide/eco/6_final.gds"
