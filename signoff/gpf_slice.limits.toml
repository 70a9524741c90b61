# gpf_slice: one of the four identical slice partitions
kind = "block"
kit = "asap7"
cells = 136000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeregfile_64x64 = 1.5
macro_mw.fakeregfile_128x64 = 1.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# outline fixed at RTL freeze from the 62% starting utilization: 114.048 x 313.200 um
[[goal]]
figure = "die_area_um2"
max = 35720.0
