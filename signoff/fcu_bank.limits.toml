# fcu_bank: the bank partition, placed four times in fcu
kind = "block"
kit = "asap7"
cells = 42000

[limits]
ir_drop_pct = 1.25

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeram_256x128 = 4.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.04167
uncertainty_ns = [0.008, 0.03125]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# outline fixed at RTL freeze: core 125.28 x 97.20 um at 52% start utilization, die 129.60 x 101.52 um
[[goal]]
figure = "die_area_um2"
max = 13160
