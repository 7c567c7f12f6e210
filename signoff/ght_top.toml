include = "signoff/ght_top.limits.toml"
design = "design.json"

[vars]
slice_views = "build/ght_slice/abstract/ght_slice"

[files]
synth = "build/ght_top/synth.v"
def = "build/ght_top/final.def"
gds = "build/ght_top/final.gds"

# FAULTS
# ECO 1 gates the clk handshake outputs with rst_n. With one of them left ungated, the bench must
# fail on a transfer while rst_n is low (doc/eco1.rst).
[[fault]]
patch = "tests/cases/ungated_link1_rsp_valid.patch"
fails = "bench"

# MODES
# Each mode file holds its case analysis ahead of the common constraints, so that the port budgets
# are taken against the clock tree of that mode.
[[mode]]
name = "func"
sdc = ["constraints/ght_top_func.sdc", "constraints/ght_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ght_top_shift.sdc", "constraints/ght_top.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ght_top_capture.sdc", "constraints/ght_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ght_top_mbist.sdc", "constraints/ght_top.sdc"]

# PORT BUDGETS IN SCAN SHIFT
# The functional ports keep the budgets of the other modes.
[[timing.port]]
name = ["link0_req_*", "link1_req_*", "link0_rsp_*", "link1_rsp_*"]
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["mem_req_*", "mem_cpl_*"]
modes = ["shift"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr", "tms", "tdi", "tdo"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# SCAN PORTS
# The tester has 30% of the core period at the scan ports, in every mode.
[[timing.port]]
name = ["scan_en", "scan_in", "scan_out"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Scan flops and chains are put in after synthesis, on the placed design. The ports stand in the RTL.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after placement"

# RESETS
# With test mode off (func and mbist) each reset port enters a two-stage synchronizer of its own
# clock. Test mode bypasses the synchronizers so that the tester drives the resets.
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func", "mbist"]
reason = "each reset port enters a two-stage synchronizer of its own clock, and reaches no register otherwise; its gates at the handshake outputs reach ports only"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift", "capture"]
reason = "the tester drives the resets through the synchronizer bypass in test mode"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the IEEE 1149.1 reset clears the TAP asynchronously and is released while tck is stopped"

# APB HANDSHAKE
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request_toggle*"]
gated_by = ["core_rst_n"]
reason = "the APB request toggle enters the core through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.request_valid*", "u_apb_regs.request_write*", "u_apb_regs.request_index*", "u_apb_regs.request_data*"]
reason = "the request fields are loaded with the toggle and held until the acknowledge returns, and the core reads them only after the synchronized toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.ack_toggle*", "core_rst_n*"]
reason = "the acknowledge toggle and the core reset state enter the APB clock through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.response_data*", "u_apb_regs.response_error*"]
reason = "the read data and the refusal of a HASH write are loaded before the acknowledge toggles and are taken after the synchronized acknowledge"

# TAP AND BIST
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_start*"]
reason = "the BIST start pulse from the TAP enters the core through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_ctrl.done*", "u_bist_ctrl.running*"]
reason = "BIST done and running enter the TAP clock through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_bist_ctrl.fail*", "u_bist_ctrl.macro*", "u_bist_ctrl.addr[*"]
reason = "fail, macro and address stop changing when done rises, and the TAP selects them only once the synchronized done is high"

# MACROS
# The register files ship a typical Liberty view only. It serves every corner, and the SDC derates
# those cells by 10%.
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.sv"]

# The slice is hardened on its own. Its timing views are written from its own layout, one corner a
# session. slice_views can point at other views for an early run.
[[macro]]
name = "ght_slice"
lef = "build/ght_slice/abstract/ght_slice.lef"
gds = "build/ght_slice/final.gds"
lib = { slow = "${slice_views}_slow.lib", typical = "${slice_views}_typical.lib", fast = "${slice_views}_fast.lib" }

# POWER
# VDD and VSS bumps stand on a 50 um pitch, 25 um apart in x and y (VDD at 23.92 + 50 i um, VSS 25 um
# further). M9 straps of 1.5 um stand every 5 um for each net, VDD centred at 4.2 + 5 i um and VSS
# 2.5 um further, so that three straps of its own net lie under each bump's 16 um pad. Each bump feeds
# those straps at four points each over 12 um of its pad. The table below is written by
# scripts/bump_points.py.
[power]
workload = "test=workload"

[power.sources]
VDD = [
  ["M9", 19.2, 17.92], ["M9", 19.2, 21.92], ["M9", 19.2, 25.92], ["M9", 19.2, 29.92],
  ["M9", 24.2, 17.92], ["M9", 24.2, 21.92], ["M9", 24.2, 25.92], ["M9", 24.2, 29.92],
  ["M9", 29.2, 17.92], ["M9", 29.2, 21.92], ["M9", 29.2, 25.92], ["M9", 29.2, 29.92],
  ["M9", 69.2, 17.92], ["M9", 69.2, 21.92], ["M9", 69.2, 25.92], ["M9", 69.2, 29.92],
  ["M9", 74.2, 17.92], ["M9", 74.2, 21.92], ["M9", 74.2, 25.92], ["M9", 74.2, 29.92],
  ["M9", 79.2, 17.92], ["M9", 79.2, 21.92], ["M9", 79.2, 25.92], ["M9", 79.2, 29.92],
  ["M9", 119.2, 17.92], ["M9", 119.2, 21.92], ["M9", 119.2, 25.92], ["M9", 119.2, 29.92],
  ["M9", 124.2, 17.92], ["M9", 124.2, 21.92], ["M9", 124.2, 25.92], ["M9", 124.2, 29.92],
  ["M9", 129.2, 17.92], ["M9", 129.2, 21.92], ["M9", 129.2, 25.92], ["M9", 129.2, 29.92],
  ["M9", 169.2, 17.92], ["M9", 169.2, 21.92], ["M9", 169.2, 25.92], ["M9", 169.2, 29.92],
  ["M9", 174.2, 17.92], ["M9", 174.2, 21.92], ["M9", 174.2, 25.92], ["M9", 174.2, 29.92],
  ["M9", 179.2, 17.92], ["M9", 179.2, 21.92], ["M9", 179.2, 25.92], ["M9", 179.2, 29.92],
  ["M9", 219.2, 17.92], ["M9", 219.2, 21.92], ["M9", 219.2, 25.92], ["M9", 219.2, 29.92],
  ["M9", 224.2, 17.92], ["M9", 224.2, 21.92], ["M9", 224.2, 25.92], ["M9", 224.2, 29.92],
  ["M9", 229.2, 17.92], ["M9", 229.2, 21.92], ["M9", 229.2, 25.92], ["M9", 229.2, 29.92],
  ["M9", 269.2, 17.92], ["M9", 269.2, 21.92], ["M9", 269.2, 25.92], ["M9", 269.2, 29.92],
  ["M9", 274.2, 17.92], ["M9", 274.2, 21.92], ["M9", 274.2, 25.92], ["M9", 274.2, 29.92],
  ["M9", 279.2, 17.92], ["M9", 279.2, 21.92], ["M9", 279.2, 25.92], ["M9", 279.2, 29.92],
  ["M9", 319.2, 17.92], ["M9", 319.2, 21.92], ["M9", 319.2, 25.92], ["M9", 319.2, 29.92],
  ["M9", 324.2, 17.92], ["M9", 324.2, 21.92], ["M9", 324.2, 25.92], ["M9", 324.2, 29.92],
  ["M9", 329.2, 17.92], ["M9", 329.2, 21.92], ["M9", 329.2, 25.92], ["M9", 329.2, 29.92],
  ["M9", 19.2, 67.92], ["M9", 19.2, 71.92], ["M9", 19.2, 75.92], ["M9", 19.2, 79.92],
  ["M9", 24.2, 67.92], ["M9", 24.2, 71.92], ["M9", 24.2, 75.92], ["M9", 24.2, 79.92],
  ["M9", 29.2, 67.92], ["M9", 29.2, 71.92], ["M9", 29.2, 75.92], ["M9", 29.2, 79.92],
  ["M9", 69.2, 67.92], ["M9", 69.2, 71.92], ["M9", 69.2, 75.92], ["M9", 69.2, 79.92],
  ["M9", 74.2, 67.92], ["M9", 74.2, 71.92], ["M9", 74.2, 75.92], ["M9", 74.2, 79.92],
  ["M9", 79.2, 67.92], ["M9", 79.2, 71.92], ["M9", 79.2, 75.92], ["M9", 79.2, 79.92],
  ["M9", 119.2, 67.92], ["M9", 119.2, 71.92], ["M9", 119.2, 75.92], ["M9", 119.2, 79.92],
  ["M9", 124.2, 67.92], ["M9", 124.2, 71.92], ["M9", 124.2, 75.92], ["M9", 124.2, 79.92],
  ["M9", 129.2, 67.92], ["M9", 129.2, 71.92], ["M9", 129.2, 75.92], ["M9", 129.2, 79.92],
  ["M9", 169.2, 67.92], ["M9", 169.2, 71.92], ["M9", 169.2, 75.92], ["M9", 169.2, 79.92],
  ["M9", 174.2, 67.92], ["M9", 174.2, 71.92], ["M9", 174.2, 75.92], ["M9", 174.2, 79.92],
  ["M9", 179.2, 67.92], ["M9", 179.2, 71.92], ["M9", 179.2, 75.92], ["M9", 179.2, 79.92],
  ["M9", 219.2, 67.92], ["M9", 219.2, 71.92], ["M9", 219.2, 75.92], ["M9", 219.2, 79.92],
  ["M9", 224.2, 67.92], ["M9", 224.2, 71.92], ["M9", 224.2, 75.92], ["M9", 224.2, 79.92],
  ["M9", 229.2, 67.92], ["M9", 229.2, 71.92], ["M9", 229.2, 75.92], ["M9", 229.2, 79.92],
  ["M9", 269.2, 67.92], ["M9", 269.2, 71.92], ["M9", 269.2, 75.92], ["M9", 269.2, 79.92],
  ["M9", 274.2, 67.92], ["M9", 274.2, 71.92], ["M9", 274.2, 75.92], ["M9", 274.2, 79.92],
  ["M9", 279.2, 67.92], ["M9", 279.2, 71.92], ["M9", 279.2, 75.92], ["M9", 279.2, 79.92],
  ["M9", 319.2, 67.92], ["M9", 319.2, 71.92], ["M9", 319.2, 75.92], ["M9", 319.2, 79.92],
  ["M9", 324.2, 67.92], ["M9", 324.2, 71.92], ["M9", 324.2, 75.92], ["M9", 324.2, 79.92],
  ["M9", 329.2, 67.92], ["M9", 329.2, 71.92], ["M9", 329.2, 75.92], ["M9", 329.2, 79.92],
  ["M9", 19.2, 117.92], ["M9", 19.2, 121.92], ["M9", 19.2, 125.92], ["M9", 19.2, 129.92],
  ["M9", 24.2, 117.92], ["M9", 24.2, 121.92], ["M9", 24.2, 125.92], ["M9", 24.2, 129.92],
  ["M9", 29.2, 117.92], ["M9", 29.2, 121.92], ["M9", 29.2, 125.92], ["M9", 29.2, 129.92],
  ["M9", 69.2, 117.92], ["M9", 69.2, 121.92], ["M9", 69.2, 125.92], ["M9", 69.2, 129.92],
  ["M9", 74.2, 117.92], ["M9", 74.2, 121.92], ["M9", 74.2, 125.92], ["M9", 74.2, 129.92],
  ["M9", 79.2, 117.92], ["M9", 79.2, 121.92], ["M9", 79.2, 125.92], ["M9", 79.2, 129.92],
  ["M9", 119.2, 117.92], ["M9", 119.2, 121.92], ["M9", 119.2, 125.92], ["M9", 119.2, 129.92],
  ["M9", 124.2, 117.92], ["M9", 124.2, 121.92], ["M9", 124.2, 125.92], ["M9", 124.2, 129.92],
  ["M9", 129.2, 117.92], ["M9", 129.2, 121.92], ["M9", 129.2, 125.92], ["M9", 129.2, 129.92],
  ["M9", 169.2, 117.92], ["M9", 169.2, 121.92], ["M9", 169.2, 125.92], ["M9", 169.2, 129.92],
  ["M9", 174.2, 117.92], ["M9", 174.2, 121.92], ["M9", 174.2, 125.92], ["M9", 174.2, 129.92],
  ["M9", 179.2, 117.92], ["M9", 179.2, 121.92], ["M9", 179.2, 125.92], ["M9", 179.2, 129.92],
  ["M9", 219.2, 117.92], ["M9", 219.2, 121.92], ["M9", 219.2, 125.92], ["M9", 219.2, 129.92],
  ["M9", 224.2, 117.92], ["M9", 224.2, 121.92], ["M9", 224.2, 125.92], ["M9", 224.2, 129.92],
  ["M9", 229.2, 117.92], ["M9", 229.2, 121.92], ["M9", 229.2, 125.92], ["M9", 229.2, 129.92],
  ["M9", 269.2, 117.92], ["M9", 269.2, 121.92], ["M9", 269.2, 125.92], ["M9", 269.2, 129.92],
  ["M9", 274.2, 117.92], ["M9", 274.2, 121.92], ["M9", 274.2, 125.92], ["M9", 274.2, 129.92],
  ["M9", 279.2, 117.92], ["M9", 279.2, 121.92], ["M9", 279.2, 125.92], ["M9", 279.2, 129.92],
  ["M9", 319.2, 117.92], ["M9", 319.2, 121.92], ["M9", 319.2, 125.92], ["M9", 319.2, 129.92],
  ["M9", 324.2, 117.92], ["M9", 324.2, 121.92], ["M9", 324.2, 125.92], ["M9", 324.2, 129.92],
  ["M9", 329.2, 117.92], ["M9", 329.2, 121.92], ["M9", 329.2, 125.92], ["M9", 329.2, 129.92],
  ["M9", 19.2, 167.92], ["M9", 19.2, 171.92], ["M9", 19.2, 175.92], ["M9", 19.2, 179.92],
  ["M9", 24.2, 167.92], ["M9", 24.2, 171.92], ["M9", 24.2, 175.92], ["M9", 24.2, 179.92],
  ["M9", 29.2, 167.92], ["M9", 29.2, 171.92], ["M9", 29.2, 175.92], ["M9", 29.2, 179.92],
  ["M9", 69.2, 167.92], ["M9", 69.2, 171.92], ["M9", 69.2, 175.92], ["M9", 69.2, 179.92],
  ["M9", 74.2, 167.92], ["M9", 74.2, 171.92], ["M9", 74.2, 175.92], ["M9", 74.2, 179.92],
  ["M9", 79.2, 167.92], ["M9", 79.2, 171.92], ["M9", 79.2, 175.92], ["M9", 79.2, 179.92],
  ["M9", 119.2, 167.92], ["M9", 119.2, 171.92], ["M9", 119.2, 175.92], ["M9", 119.2, 179.92],
  ["M9", 124.2, 167.92], ["M9", 124.2, 171.92], ["M9", 124.2, 175.92], ["M9", 124.2, 179.92],
  ["M9", 129.2, 167.92], ["M9", 129.2, 171.92], ["M9", 129.2, 175.92], ["M9", 129.2, 179.92],
  ["M9", 169.2, 167.92], ["M9", 169.2, 171.92], ["M9", 169.2, 175.92], ["M9", 169.2, 179.92],
  ["M9", 174.2, 167.92], ["M9", 174.2, 171.92], ["M9", 174.2, 175.92], ["M9", 174.2, 179.92],
  ["M9", 179.2, 167.92], ["M9", 179.2, 171.92], ["M9", 179.2, 175.92], ["M9", 179.2, 179.92],
  ["M9", 219.2, 167.92], ["M9", 219.2, 171.92], ["M9", 219.2, 175.92], ["M9", 219.2, 179.92],
  ["M9", 224.2, 167.92], ["M9", 224.2, 171.92], ["M9", 224.2, 175.92], ["M9", 224.2, 179.92],
  ["M9", 229.2, 167.92], ["M9", 229.2, 171.92], ["M9", 229.2, 175.92], ["M9", 229.2, 179.92],
  ["M9", 269.2, 167.92], ["M9", 269.2, 171.92], ["M9", 269.2, 175.92], ["M9", 269.2, 179.92],
  ["M9", 274.2, 167.92], ["M9", 274.2, 171.92], ["M9", 274.2, 175.92], ["M9", 274.2, 179.92],
  ["M9", 279.2, 167.92], ["M9", 279.2, 171.92], ["M9", 279.2, 175.92], ["M9", 279.2, 179.92],
  ["M9", 319.2, 167.92], ["M9", 319.2, 171.92], ["M9", 319.2, 175.92], ["M9", 319.2, 179.92],
  ["M9", 324.2, 167.92], ["M9", 324.2, 171.92], ["M9", 324.2, 175.92], ["M9", 324.2, 179.92],
  ["M9", 329.2, 167.92], ["M9", 329.2, 171.92], ["M9", 329.2, 175.92], ["M9", 329.2, 179.92],
]
VSS = [
  ["M9", 41.7, 42.92], ["M9", 41.7, 46.92], ["M9", 41.7, 50.92], ["M9", 41.7, 54.92],
  ["M9", 46.7, 42.92], ["M9", 46.7, 46.92], ["M9", 46.7, 50.92], ["M9", 46.7, 54.92],
  ["M9", 51.7, 42.92], ["M9", 51.7, 46.92], ["M9", 51.7, 50.92], ["M9", 51.7, 54.92],
  ["M9", 91.7, 42.92], ["M9", 91.7, 46.92], ["M9", 91.7, 50.92], ["M9", 91.7, 54.92],
  ["M9", 96.7, 42.92], ["M9", 96.7, 46.92], ["M9", 96.7, 50.92], ["M9", 96.7, 54.92],
  ["M9", 101.7, 42.92], ["M9", 101.7, 46.92], ["M9", 101.7, 50.92], ["M9", 101.7, 54.92],
  ["M9", 141.7, 42.92], ["M9", 141.7, 46.92], ["M9", 141.7, 50.92], ["M9", 141.7, 54.92],
  ["M9", 146.7, 42.92], ["M9", 146.7, 46.92], ["M9", 146.7, 50.92], ["M9", 146.7, 54.92],
  ["M9", 151.7, 42.92], ["M9", 151.7, 46.92], ["M9", 151.7, 50.92], ["M9", 151.7, 54.92],
  ["M9", 191.7, 42.92], ["M9", 191.7, 46.92], ["M9", 191.7, 50.92], ["M9", 191.7, 54.92],
  ["M9", 196.7, 42.92], ["M9", 196.7, 46.92], ["M9", 196.7, 50.92], ["M9", 196.7, 54.92],
  ["M9", 201.7, 42.92], ["M9", 201.7, 46.92], ["M9", 201.7, 50.92], ["M9", 201.7, 54.92],
  ["M9", 241.7, 42.92], ["M9", 241.7, 46.92], ["M9", 241.7, 50.92], ["M9", 241.7, 54.92],
  ["M9", 246.7, 42.92], ["M9", 246.7, 46.92], ["M9", 246.7, 50.92], ["M9", 246.7, 54.92],
  ["M9", 251.7, 42.92], ["M9", 251.7, 46.92], ["M9", 251.7, 50.92], ["M9", 251.7, 54.92],
  ["M9", 291.7, 42.92], ["M9", 291.7, 46.92], ["M9", 291.7, 50.92], ["M9", 291.7, 54.92],
  ["M9", 296.7, 42.92], ["M9", 296.7, 46.92], ["M9", 296.7, 50.92], ["M9", 296.7, 54.92],
  ["M9", 301.7, 42.92], ["M9", 301.7, 46.92], ["M9", 301.7, 50.92], ["M9", 301.7, 54.92],
  ["M9", 41.7, 92.92], ["M9", 41.7, 96.92], ["M9", 41.7, 100.92], ["M9", 41.7, 104.92],
  ["M9", 46.7, 92.92], ["M9", 46.7, 96.92], ["M9", 46.7, 100.92], ["M9", 46.7, 104.92],
  ["M9", 51.7, 92.92], ["M9", 51.7, 96.92], ["M9", 51.7, 100.92], ["M9", 51.7, 104.92],
  ["M9", 91.7, 92.92], ["M9", 91.7, 96.92], ["M9", 91.7, 100.92], ["M9", 91.7, 104.92],
  ["M9", 96.7, 92.92], ["M9", 96.7, 96.92], ["M9", 96.7, 100.92], ["M9", 96.7, 104.92],
  ["M9", 101.7, 92.92], ["M9", 101.7, 96.92], ["M9", 101.7, 100.92], ["M9", 101.7, 104.92],
  ["M9", 141.7, 92.92], ["M9", 141.7, 96.92], ["M9", 141.7, 100.92], ["M9", 141.7, 104.92],
  ["M9", 146.7, 92.92], ["M9", 146.7, 96.92], ["M9", 146.7, 100.92], ["M9", 146.7, 104.92],
  ["M9", 151.7, 92.92], ["M9", 151.7, 96.92], ["M9", 151.7, 100.92], ["M9", 151.7, 104.92],
  ["M9", 191.7, 92.92], ["M9", 191.7, 96.92], ["M9", 191.7, 100.92], ["M9", 191.7, 104.92],
  ["M9", 196.7, 92.92], ["M9", 196.7, 96.92], ["M9", 196.7, 100.92], ["M9", 196.7, 104.92],
  ["M9", 201.7, 92.92], ["M9", 201.7, 96.92], ["M9", 201.7, 100.92], ["M9", 201.7, 104.92],
  ["M9", 241.7, 92.92], ["M9", 241.7, 96.92], ["M9", 241.7, 100.92], ["M9", 241.7, 104.92],
  ["M9", 246.7, 92.92], ["M9", 246.7, 96.92], ["M9", 246.7, 100.92], ["M9", 246.7, 104.92],
  ["M9", 251.7, 92.92], ["M9", 251.7, 96.92], ["M9", 251.7, 100.92], ["M9", 251.7, 104.92],
  ["M9", 291.7, 92.92], ["M9", 291.7, 96.92], ["M9", 291.7, 100.92], ["M9", 291.7, 104.92],
  ["M9", 296.7, 92.92], ["M9", 296.7, 96.92], ["M9", 296.7, 100.92], ["M9", 296.7, 104.92],
  ["M9", 301.7, 92.92], ["M9", 301.7, 96.92], ["M9", 301.7, 100.92], ["M9", 301.7, 104.92],
  ["M9", 41.7, 142.92], ["M9", 41.7, 146.92], ["M9", 41.7, 150.92], ["M9", 41.7, 154.92],
  ["M9", 46.7, 142.92], ["M9", 46.7, 146.92], ["M9", 46.7, 150.92], ["M9", 46.7, 154.92],
  ["M9", 51.7, 142.92], ["M9", 51.7, 146.92], ["M9", 51.7, 150.92], ["M9", 51.7, 154.92],
  ["M9", 91.7, 142.92], ["M9", 91.7, 146.92], ["M9", 91.7, 150.92], ["M9", 91.7, 154.92],
  ["M9", 96.7, 142.92], ["M9", 96.7, 146.92], ["M9", 96.7, 150.92], ["M9", 96.7, 154.92],
  ["M9", 101.7, 142.92], ["M9", 101.7, 146.92], ["M9", 101.7, 150.92], ["M9", 101.7, 154.92],
  ["M9", 141.7, 142.92], ["M9", 141.7, 146.92], ["M9", 141.7, 150.92], ["M9", 141.7, 154.92],
  ["M9", 146.7, 142.92], ["M9", 146.7, 146.92], ["M9", 146.7, 150.92], ["M9", 146.7, 154.92],
  ["M9", 151.7, 142.92], ["M9", 151.7, 146.92], ["M9", 151.7, 150.92], ["M9", 151.7, 154.92],
  ["M9", 191.7, 142.92], ["M9", 191.7, 146.92], ["M9", 191.7, 150.92], ["M9", 191.7, 154.92],
  ["M9", 196.7, 142.92], ["M9", 196.7, 146.92], ["M9", 196.7, 150.92], ["M9", 196.7, 154.92],
  ["M9", 201.7, 142.92], ["M9", 201.7, 146.92], ["M9", 201.7, 150.92], ["M9", 201.7, 154.92],
  ["M9", 241.7, 142.92], ["M9", 241.7, 146.92], ["M9", 241.7, 150.92], ["M9", 241.7, 154.92],
  ["M9", 246.7, 142.92], ["M9", 246.7, 146.92], ["M9", 246.7, 150.92], ["M9", 246.7, 154.92],
  ["M9", 251.7, 142.92], ["M9", 251.7, 146.92], ["M9", 251.7, 150.92], ["M9", 251.7, 154.92],
  ["M9", 291.7, 142.92], ["M9", 291.7, 146.92], ["M9", 291.7, 150.92], ["M9", 291.7, 154.92],
  ["M9", 296.7, 142.92], ["M9", 296.7, 146.92], ["M9", 296.7, 150.92], ["M9", 296.7, 154.92],
  ["M9", 301.7, 142.92], ["M9", 301.7, 146.92], ["M9", 301.7, 150.92], ["M9", 301.7, 154.92],
  ["M9", 41.7, 192.92], ["M9", 41.7, 196.92], ["M9", 41.7, 200.92], ["M9", 41.7, 204.92],
  ["M9", 46.7, 192.92], ["M9", 46.7, 196.92], ["M9", 46.7, 200.92], ["M9", 46.7, 204.92],
  ["M9", 51.7, 192.92], ["M9", 51.7, 196.92], ["M9", 51.7, 200.92], ["M9", 51.7, 204.92],
  ["M9", 91.7, 192.92], ["M9", 91.7, 196.92], ["M9", 91.7, 200.92], ["M9", 91.7, 204.92],
  ["M9", 96.7, 192.92], ["M9", 96.7, 196.92], ["M9", 96.7, 200.92], ["M9", 96.7, 204.92],
  ["M9", 101.7, 192.92], ["M9", 101.7, 196.92], ["M9", 101.7, 200.92], ["M9", 101.7, 204.92],
  ["M9", 141.7, 192.92], ["M9", 141.7, 196.92], ["M9", 141.7, 200.92], ["M9", 141.7, 204.92],
  ["M9", 146.7, 192.92], ["M9", 146.7, 196.92], ["M9", 146.7, 200.92], ["M9", 146.7, 204.92],
  ["M9", 151.7, 192.92], ["M9", 151.7, 196.92], ["M9", 151.7, 200.92], ["M9", 151.7, 204.92],
  ["M9", 191.7, 192.92], ["M9", 191.7, 196.92], ["M9", 191.7, 200.92], ["M9", 191.7, 204.92],
  ["M9", 196.7, 192.92], ["M9", 196.7, 196.92], ["M9", 196.7, 200.92], ["M9", 196.7, 204.92],
  ["M9", 201.7, 192.92], ["M9", 201.7, 196.92], ["M9", 201.7, 200.92], ["M9", 201.7, 204.92],
  ["M9", 241.7, 192.92], ["M9", 241.7, 196.92], ["M9", 241.7, 200.92], ["M9", 241.7, 204.92],
  ["M9", 246.7, 192.92], ["M9", 246.7, 196.92], ["M9", 246.7, 200.92], ["M9", 246.7, 204.92],
  ["M9", 251.7, 192.92], ["M9", 251.7, 196.92], ["M9", 251.7, 200.92], ["M9", 251.7, 204.92],
  ["M9", 291.7, 192.92], ["M9", 291.7, 196.92], ["M9", 291.7, 200.92], ["M9", 291.7, 204.92],
  ["M9", 296.7, 192.92], ["M9", 296.7, 196.92], ["M9", 296.7, 200.92], ["M9", 296.7, 204.92],
  ["M9", 301.7, 192.92], ["M9", 301.7, 196.92], ["M9", 301.7, 200.92], ["M9", 301.7, 204.92],
]

# STRUCTURE
# Lockup latches hold the last bit of an APB-domain chain segment for half a cycle where the chain
# crosses into the core clock.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain crosses from pclk to clk"

[[allow]]
what = "constant_output"
names = [
  "link0_rsp_hdr[31]", "link0_rsp_hdr[32]", "link0_rsp_hdr[33]", "link0_rsp_hdr[34]", "link0_rsp_hdr[35]", "link0_rsp_hdr[36]",
  "link0_rsp_hdr[37]", "link0_rsp_hdr[38]", "link0_rsp_hdr[39]", "link0_rsp_hdr[40]", "link0_rsp_hdr[41]", "link0_rsp_hdr[42]",
  "link0_rsp_hdr[43]", "link0_rsp_hdr[44]", "link0_rsp_hdr[45]", "link0_rsp_hdr[46]", "link0_rsp_hdr[47]", "link1_rsp_hdr[31]",
  "link1_rsp_hdr[32]", "link1_rsp_hdr[33]", "link1_rsp_hdr[34]", "link1_rsp_hdr[35]", "link1_rsp_hdr[36]", "link1_rsp_hdr[37]",
  "link1_rsp_hdr[38]", "link1_rsp_hdr[39]", "link1_rsp_hdr[40]", "link1_rsp_hdr[41]", "link1_rsp_hdr[42]", "link1_rsp_hdr[43]",
  "link1_rsp_hdr[44]", "link1_rsp_hdr[45]", "link1_rsp_hdr[46]", "link1_rsp_hdr[47]", "mem_req_hdr[47]", "mem_req_hdr[48]",
  "mem_req_hdr[49]", "mem_req_hdr[50]", "mem_req_hdr[51]", "mem_req_hdr[52]", "mem_req_hdr[53]", "mem_req_hdr[54]",
  "mem_req_hdr[55]", "mem_req_hdr[56]", "mem_req_hdr[57]", "mem_req_hdr[58]", "mem_req_hdr[59]", "mem_req_hdr[60]",
  "mem_req_hdr[61]", "mem_req_hdr[62]", "mem_req_hdr[63]",
]
reason = "reserved bits of the response and memory request headers are driven low"

# The completion's reserved bits carry nothing, and only the HASH register takes write data, in five bits.
[[allow]]
what = "unread_input"
names = [
  "mem_cpl_hdr[11]", "mem_cpl_hdr[12]", "mem_cpl_hdr[13]", "mem_cpl_hdr[14]", "mem_cpl_hdr[15]", "mem_cpl_hdr[16]",
  "mem_cpl_hdr[17]", "mem_cpl_hdr[18]", "mem_cpl_hdr[19]", "mem_cpl_hdr[20]", "mem_cpl_hdr[21]", "mem_cpl_hdr[22]",
  "mem_cpl_hdr[23]", "mem_cpl_hdr[24]", "mem_cpl_hdr[25]", "mem_cpl_hdr[26]", "mem_cpl_hdr[27]", "mem_cpl_hdr[28]",
  "mem_cpl_hdr[29]", "mem_cpl_hdr[30]", "mem_cpl_hdr[31]", "mem_cpl_hdr[32]", "mem_cpl_hdr[33]", "mem_cpl_hdr[34]",
  "mem_cpl_hdr[35]", "mem_cpl_hdr[36]", "mem_cpl_hdr[37]", "mem_cpl_hdr[38]", "mem_cpl_hdr[39]", "mem_cpl_hdr[40]",
  "mem_cpl_hdr[41]", "mem_cpl_hdr[42]", "mem_cpl_hdr[43]", "mem_cpl_hdr[44]", "mem_cpl_hdr[45]", "mem_cpl_hdr[46]",
  "mem_cpl_hdr[47]", "pwdata[5]", "pwdata[6]", "pwdata[7]", "pwdata[8]", "pwdata[9]",
  "pwdata[10]", "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]",
  "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]",
  "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]",
  "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]",
]
reason = "completion header bits 47:11 are reserved, and no register takes APB write data above bit 4"
