# fcu: the top level, with four fcu_bank partitions
kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 1.25

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_64x64 = 2.0
macro_mw.fakeram_256x128 = 4.0

# core clock: 960 MHz base
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.04167
uncertainty_ns = [0.008, 0.03125]

# fabric clock for the AHB-Lite slave, asynchronous to clk
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# fragment port: 40% of the core period (417 ps at base)
[[timing.port]]
name = ["frag_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# writeback port: 50% of the core period (521 ps at base)
[[timing.port]]
name = ["wb_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# AHB-Lite: 1.25 ns each way
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# sustained workload throughput
[[goal]]
figure = "bench_quads_per_kcycle"
min = 470

# outline fixed at RTL freeze: 369.792 x 231.120 um, 1.6:1, from the banks at 52% start
# utilization, channels of at most 12 um and the column that holds the resolved-tile buffers
[[goal]]
figure = "die_area_um2"
max = 85470
