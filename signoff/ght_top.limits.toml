kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# The 128x64 register files sit only inside the slices, whose own runs count their power.
macro_mw = { fakeregfile_64x64 = 2.0 }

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
name = ["pclk"]
period_ns = 10.0

[[timing.clock]]
name = ["tck"]
period_ns = 20.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

# PORTS
[[timing.port]]
name = ["link0_req_*", "link1_req_*", "link0_rsp_*", "link1_rsp_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["mem_req_*", "mem_cpl_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr"]
modes = ["func", "capture", "mbist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "capture", "mbist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# GOALS
[[goal]]
figure = "bench_mem_req_per_kcycle"
min = 990

[[goal]]
figure = "bench_in_order_latency_cycles"
max = 13

# OUTLINE
# Four slices in a row with their channels and the spine, at 1.6:1
[[goal]]
figure = "die_area_um2"
max = 70238
