# Georgette-IDE 1.2 GHz speed grade sign-off configuration
# The same RTL as A0, synthesized and laid out for clk_core at 833 ps in A0's outline and pins
include = ["signoff/georgette_ide_1200.limits.toml", "signoff/georgette_ide_common.toml"]
name = "georgette_ide_1200"
design = "design_1200.json"

# Timing modes, with clk_core's period in ps for the constraints
# The flow's SDC leaves scan_en free, and each mode holds it by case analysis.
[[mode]]
name = "func"
sdc = ["constraints/georgette_ide.func.sdc", "constraints/georgette_ide.func_case.sdc"]
vars = { CORE_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/georgette_ide.shift.sdc"]
vars = { CORE_PERIOD_PS = "833" }

[files]
# The grade's own build folder; the layout is its ECO stage's output
synth = "build/g1200/flow/results/asap7/georgette_ide/base/1_2_yosys.v"
def = "build/g1200/flow/results/asap7/georgette_ide/eco/6_final.def"
gds = "build/g1200/flow/results/asap7/georgette_ide/eco/6_final.gds"

# The same outline and pins as the 1.06 GHz grade's final layout
[frozen]
start = "build/flow/results/asap7/georgette_ide/eco/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the grade drops into the chiplet in the place of the 1.06 GHz grade, so its die, core, pin shapes and pin order equal A0's"
