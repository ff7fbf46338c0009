# Georgette-IDE sign-off configuration
include = "signoff/georgette_ide.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[files]
synth = "build/flow/results/asap7/georgette_ide/base/1_2_yosys.v"
def = "build/flow/results/asap7/georgette_ide/base/6_final.def"
gds = "build/flow/results/asap7/georgette_ide/base/6_final.gds"

# Timing modes
# The flow's SDC leaves scan_en free, and each mode holds it by case analysis.
[[mode]]
name = "func"
sdc = ["constraints/georgette_ide.func.sdc", "constraints/georgette_ide.func_case.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/georgette_ide.shift.sdc"]

# Keystream FIFO crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ks.write_gray", "u_ks.read_gray"]
reason = "Gray-coded FIFO pointers, one sync_cell for each bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_ks.core_reset_flag"]
reason = "core reset view, which starts the FIFO clear on the clk_ks side"

[[crossing]]
scheme = "synchroniser"
from = ["u_ks.clear_request", "u_ks.clear_ack"]
reason = "request and acknowledge of the four-phase FIFO clear"

[[crossing]]
scheme = "qualified"
from = ["u_ks.storage*word*"]
reason = "FIFO words, loaded into the head register on clk_core only once the synchronized write pointer covers them"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after placement, and functional mode runs with scan_en low"
