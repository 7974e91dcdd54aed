# thistle-dir, the sharer-vector compression slice: limits from its specification
kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram_256x128 = 5.0 }

[timing]
max_delay_ns = 1.111

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.port]]
name = ["req_valid", "req_data*"]
modes = ["func"]
input_ns = [0.0, 0.444]

[[timing.port]]
name = ["ack_valid", "ack_data*", "inv_ready", "cmp_ready"]
modes = ["func"]
input_ns = [0.0, 0.556]

[[timing.port]]
name = ["req_ready", "rsp_valid", "rsp_data*", "inv_valid", "inv_data*", "cmp_valid", "cmp_data*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*"]
modes = ["func"]
input_ns = [0.0, 1.111]
output_ns = [0.0, 1.111]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[goal]]
figure = "bench_hashed_rate"
min = 0.75

[[goal]]
figure = "bench_response_latency_max"
max = 8

# Outline fixed at RTL freeze: 318.384 x 144.720 um (46,076.5 um2), from 53% starting
# utilization on a rectangle 2.2 times wider than tall. The die keeps that area exactly.
[[goal]]
figure = "die_area_um2"
min = 46076
max = 46077
