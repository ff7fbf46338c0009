# Georgette-IDE stepping A1 sign-off configuration
include = ["signoff/georgette_ide.limits.toml", "signoff/georgette_ide_common.toml"]
name = "georgette_ide-a1"
design = "build/a1/src/design.json"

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
# The patched RTL synthesized, and the A0 layout with its spare cells rewired
synth = "build/a1/synth/georgette_ide.v"
def = "build/flow/results/asap7/georgette_ide/a1/6_final.def"
gds = "build/flow/results/asap7/georgette_ide/a1/6_final.gds"

# Metal-only change of the routed A0
[frozen]
start = "build/flow/results/asap7/georgette_ide/eco/6_final.def"
keep = ["placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
# The listed layers must be unchanged: the power grid's upper layers, above the signal routing.
# M1 to M7 and their vias carry the rewired nets, and base_layers holds everything below M1.
layers = ["V7", "M8", "V8", "M9"]
reason = "stepping A1 rewires spare cells of the routed A0 in M1 to M7, and keeps every cell, the clock tree, the base layers and the grid above M7"

# Stepping targets
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
