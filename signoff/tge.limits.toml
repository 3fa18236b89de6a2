# Grapefruit-TGE sign-off limits, from the specification

kind = "block"
kit = "asap7"

# The estimate of 47,000 instances was corrected after trial synthesis to 34,400 synthesized cells at
# QUEUE_DEPTH 6, the top of its range. The setting is that planned size.
cells = 34400

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[power]
macro_mw = { fakeregfile_128x64 = 2.0 }

[timing]
# crossings and asynchronous inputs settle within one clk_core period
max_delay_ns = 0.8888

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.8888

[[timing.clock]]
name = ["clk_ring"]
modes = ["func"]
period_ns = 10.0

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]

# north edge, functional mode
[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["rd_*"]
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = ["tile_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# west edge, functional mode
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# scan shift: every port against scan_clk
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# throughput, one line per cycle each way on the sustained workload
[[goal]]
figure = "bench_req_per_kcycle"
min = 990

[[goal]]
figure = "bench_out_lines_per_kcycle"
min = 990

# outline at RTL freeze: 172.80 x 86.40 um, a 2:1 rectangle at 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 14930
