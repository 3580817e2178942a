# Midge-PDEC, final revision's function at 1.0 GHz: the specification's limits.
kind = "block"
kit = "asap7"

# planned size: twice the final estimate of 52,000 placed cells, as a ceiling
cells = 104000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power assumed for static IR drop, scaled with the clock from 0.8 GHz
[power]
macro_mw.fakeregfile_64x64 = 2.5
macro_mw.fakeregfile_128x64 = 3.75
macro_mw.fakeram7_256x32 = 1.875

# core clock, 1.0 GHz; the port budgets below are the block's, unchanged at the faster clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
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

# outline fixed at RTL freeze: 44% utilization of the base netlist, die 105.678 x 211.356 um (2:1)
[[goal]]
figure = "die_area_um2"
min = 22335.0
max = 22336.5

# the faster grade keeps the block's outline and pins; start is the base's routed layout
[frozen]
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a faster speed grade of the same block keeps its outline, pin placement and pin order"
