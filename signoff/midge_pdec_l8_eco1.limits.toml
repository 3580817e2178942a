# Midge-PDEC, derivative at list size 8 after its first functional ECO (the metric-gap check): the specification's limits.
kind = "block"
kit = "asap7"

# planned size: twice the derivative's estimate of 80,000 placed cells, as a ceiling
cells = 160000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power assumed for static IR drop
[power]
macro_mw.fakeregfile_64x64 = 2.0
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram7_256x32 = 1.5

# core clock, 0.8 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

# APB clock, 100 MHz, asynchronous to clk
[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# scan shift, 100 MHz on both clocks
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# LLR input; the rate dematcher is adjacent
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# result output
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# pass-through; the demapper and the LDPC decoder are far away
[[timing.port]]
name = ["pt_*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# scan shift: half the shift period at every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["pt_out_*"]
load_ff = 10.0

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# decoding latency: N = 512, K = 164, from the last input beat to the status word
[[goal]]
figure = "bench_max_latency_cycles"
max = 2300

# sustained throughput: cycles between status words, back-to-back N = 512, K = 164
[[goal]]
figure = "bench_interval_cycles"
max = 2300

# a functional ECO of the derivative's routed layout; start is that layout
[frozen]
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "a late functional change of the derivative adds cells to its routed layout and leaves every other cell in its place, in the same outline with the same pins on the same edges in the same order"

# outline fixed at the derivative's RTL freeze: 44% utilization of its own netlist, die 125.334 x 250.668 um (2:1)
[[goal]]
figure = "die_area_um2"
min = 31416.5
max = 31418.0
