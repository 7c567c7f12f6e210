kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M7"

[power]
macro_mw = { fakeregfile_64x64 = 2.0, fakeregfile_128x64 = 3.0 }

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "mbist"]
period_ns = 1.111

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

# OUTLINE
# At 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 9294
