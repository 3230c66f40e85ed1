kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# outline from 58% starting utilization, fixed at RTL freeze: 115.56 x 57.78 um
[[goal]]
figure = "die_area_um2"
min = 6674
max = 6680
