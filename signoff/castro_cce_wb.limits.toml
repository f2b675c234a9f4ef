kind = "block"
kit = "asap7"
cells = 96000                        # twice the 48,000-cell estimate, as a ceiling

[limits]
ir_drop_pct = 3

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# FRAGMENT INPUT
[[timing.port]]
name = "frag_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# OUTPUT STREAM
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# REGISTER PORT
[[timing.port]]
name = "reg_req"
modes = ["func"]
input_ns = [0.0, 2.2]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "reg_write"
modes = ["func"]
input_ns = [0.0, 2.2]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "reg_addr*"
modes = ["func"]
input_ns = [0.0, 2.2]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "reg_wdata*"
modes = ["func"]
input_ns = [0.0, 2.2]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "reg_ack"
modes = ["func"]
output_ns = [0.0, 2.2]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "reg_rdata*"
modes = ["func"]
output_ns = [0.0, 2.2]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# OTHER PORTS AND SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# LAYERS
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# MEMORY POWER FOR IR (estimates)
[power]
macro_mw.fakeram7_256x256 = 6.0             # one bank: the two 256x128 that it replaces
macro_mw.fakeram7_64x256 = 2.0
macro_mw.fakeregfile_64x64 = 1.0

# OUTLINE
# The block's 3:2 die, 237.33 x 158.22 um, with its pins where they are, so
# that the derivative with one 256x256 macro per partial-buffer bank fits the
# same place in the top.
[[goal]]
figure = "die_area_um2"
max = 37551

# THROUGHPUT AND LATENCY
[[goal]]
figure = "throughput_of_lane_rate"
value = "bench_spans_per_kcycle / (125 * bench_lanes)"
min = 0.875

[[goal]]
figure = "latency_over_limit_cycles"
value = "bench_latency_cycles - (24 + 64 / bench_lanes)"
max = 0
