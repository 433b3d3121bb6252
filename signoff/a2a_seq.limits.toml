# a2a_seq: limits from the specification

kind = "block"
kit = "asap7"

# ceiling at twice the planned 50,000 placed instances
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 4.0

# clocks
[[timing.clock]]
name = "clk_core"
modes = ["func", "capture"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_net"
modes = ["func", "capture"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# port budgets, east, west and south
[[timing.port]]
name = "net_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "host_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# network egress rate in words per clk_net cycle, lowest over messages
[[goal]]
figure = "bench_egress_rate_full"
min = 1.0

[[goal]]
figure = "bench_egress_rate_other"
min = 0.75

# outline fixed at RTL freeze: 54% starting utilization, 1.6:1, wide east to west
[[goal]]
figure = "die_area_um2"
min = 42950
max = 43060

[[goal]]
figure = "die_width_um"
min = 260.5
max = 261.5
