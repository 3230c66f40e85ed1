kind = "block"
kit = "asap7"
cells = 16000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeregfile_128x64 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "eq_*"
modes = ["func"]
input_ns = [0.0, 0.356]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "fec_*"
modes = ["func"]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_symbols_per_cycle"
min = 32

[[goal]]
figure = "bench_loop_latency_cycles"
max = 16

# outline fixed at RTL freeze: 373.032 x 286.956 um
[[goal]]
figure = "die_area_um2"
min = 107000
max = 107090
