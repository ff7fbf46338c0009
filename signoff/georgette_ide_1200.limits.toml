# Georgette-IDE 1.2 GHz speed grade sign-off limits, from the specification
kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# drop at the slow corner, with 1.2 mW added to each SRAM
corner = "SS"
macro_mw = { fakeram7_128x64 = 1.2 }

[timing]
# keystream FIFO pointers and reset synchronizers
max_delay_ns = 0.833

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_ks"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 15

[[timing.port]]
name = "ks_*"
modes = ["func"]
input_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# scan shift: tester budgets at 10 ns
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# workload run: mean cycles between 64-byte writes on the link
[[goal]]
figure = "bench_write_interval_cycles"
max = 10.0

# workload run: mean cycles between 64-byte read responses on the fabric
[[goal]]
figure = "bench_read_interval_cycles"
max = 10.0

# workload run: most cycles from a response header on link_rx to its first plaintext beat
[[goal]]
figure = "bench_response_latency_cycles"
max = 5

# the outline of the 1.06 GHz grade, fixed at RTL freeze, so that either grade fits the
# same place on the chiplet: die 258.341 x 162.213 um
[[goal]]
figure = "die_area_um2"
max = 41910
