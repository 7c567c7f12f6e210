include = "signoff/ght_top.limits.toml"
design = "design.json"

[vars]
slice_views = "build/ght_slice/abstract/ght_slice"

[files]
synth = "build/ght_top/synth.v"
def = "build/ght_top/final.def"
gds = "build/ght_top/final.gds"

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
# In func each reset port enters a two-stage synchronizer of its own clock. Test mode bypasses the
# synchronizers so that the tester drives the resets, and in mbist the BIST hold keeps the core in
# reset until rst_n ends it.
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset port enters a two-stage synchronizer of its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift", "capture", "mbist"]
reason = "the tester drives the resets through the synchronizer bypass in test mode, and a BIST run keeps the core in reset until rst_n"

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
from = ["u_apb_regs.response_data*"]
reason = "the read data is loaded before the acknowledge toggles and is taken after the synchronized acknowledge"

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
# VDD and VSS bumps stand on a 50 um pitch, 25 um apart in x and y, over the crossings of the 1.6 um
# M8 and M9 straps of their nets (VDD at 23.92 + 50 i um, VSS 25 um further). Each bump feeds the M9
# strap under it at four points over 12 um of its pad.
[power]
workload = "test=workload"

[power.sources]
VDD = [
  ["M9", 23.92, 17.92], ["M9", 23.92, 21.92], ["M9", 23.92, 25.92], ["M9", 23.92, 29.92],
  ["M9", 73.92, 17.92], ["M9", 73.92, 21.92], ["M9", 73.92, 25.92], ["M9", 73.92, 29.92],
  ["M9", 123.92, 17.92], ["M9", 123.92, 21.92], ["M9", 123.92, 25.92], ["M9", 123.92, 29.92],
  ["M9", 173.92, 17.92], ["M9", 173.92, 21.92], ["M9", 173.92, 25.92], ["M9", 173.92, 29.92],
  ["M9", 223.92, 17.92], ["M9", 223.92, 21.92], ["M9", 223.92, 25.92], ["M9", 223.92, 29.92],
  ["M9", 273.92, 17.92], ["M9", 273.92, 21.92], ["M9", 273.92, 25.92], ["M9", 273.92, 29.92],
  ["M9", 323.92, 17.92], ["M9", 323.92, 21.92], ["M9", 323.92, 25.92], ["M9", 323.92, 29.92],
  ["M9", 23.92, 67.92], ["M9", 23.92, 71.92], ["M9", 23.92, 75.92], ["M9", 23.92, 79.92],
  ["M9", 73.92, 67.92], ["M9", 73.92, 71.92], ["M9", 73.92, 75.92], ["M9", 73.92, 79.92],
  ["M9", 123.92, 67.92], ["M9", 123.92, 71.92], ["M9", 123.92, 75.92], ["M9", 123.92, 79.92],
  ["M9", 173.92, 67.92], ["M9", 173.92, 71.92], ["M9", 173.92, 75.92], ["M9", 173.92, 79.92],
  ["M9", 223.92, 67.92], ["M9", 223.92, 71.92], ["M9", 223.92, 75.92], ["M9", 223.92, 79.92],
  ["M9", 273.92, 67.92], ["M9", 273.92, 71.92], ["M9", 273.92, 75.92], ["M9", 273.92, 79.92],
  ["M9", 323.92, 67.92], ["M9", 323.92, 71.92], ["M9", 323.92, 75.92], ["M9", 323.92, 79.92],
  ["M9", 23.92, 117.92], ["M9", 23.92, 121.92], ["M9", 23.92, 125.92], ["M9", 23.92, 129.92],
  ["M9", 73.92, 117.92], ["M9", 73.92, 121.92], ["M9", 73.92, 125.92], ["M9", 73.92, 129.92],
  ["M9", 123.92, 117.92], ["M9", 123.92, 121.92], ["M9", 123.92, 125.92], ["M9", 123.92, 129.92],
  ["M9", 173.92, 117.92], ["M9", 173.92, 121.92], ["M9", 173.92, 125.92], ["M9", 173.92, 129.92],
  ["M9", 223.92, 117.92], ["M9", 223.92, 121.92], ["M9", 223.92, 125.92], ["M9", 223.92, 129.92],
  ["M9", 273.92, 117.92], ["M9", 273.92, 121.92], ["M9", 273.92, 125.92], ["M9", 273.92, 129.92],
  ["M9", 323.92, 117.92], ["M9", 323.92, 121.92], ["M9", 323.92, 125.92], ["M9", 323.92, 129.92],
  ["M9", 23.92, 167.92], ["M9", 23.92, 171.92], ["M9", 23.92, 175.92], ["M9", 23.92, 179.92],
  ["M9", 73.92, 167.92], ["M9", 73.92, 171.92], ["M9", 73.92, 175.92], ["M9", 73.92, 179.92],
  ["M9", 123.92, 167.92], ["M9", 123.92, 171.92], ["M9", 123.92, 175.92], ["M9", 123.92, 179.92],
  ["M9", 173.92, 167.92], ["M9", 173.92, 171.92], ["M9", 173.92, 175.92], ["M9", 173.92, 179.92],
  ["M9", 223.92, 167.92], ["M9", 223.92, 171.92], ["M9", 223.92, 175.92], ["M9", 223.92, 179.92],
  ["M9", 273.92, 167.92], ["M9", 273.92, 171.92], ["M9", 273.92, 175.92], ["M9", 273.92, 179.92],
  ["M9", 323.92, 167.92], ["M9", 323.92, 171.92], ["M9", 323.92, 175.92], ["M9", 323.92, 179.92],
]
VSS = [
  ["M9", 48.92, 42.92], ["M9", 48.92, 46.92], ["M9", 48.92, 50.92], ["M9", 48.92, 54.92],
  ["M9", 98.92, 42.92], ["M9", 98.92, 46.92], ["M9", 98.92, 50.92], ["M9", 98.92, 54.92],
  ["M9", 148.92, 42.92], ["M9", 148.92, 46.92], ["M9", 148.92, 50.92], ["M9", 148.92, 54.92],
  ["M9", 198.92, 42.92], ["M9", 198.92, 46.92], ["M9", 198.92, 50.92], ["M9", 198.92, 54.92],
  ["M9", 248.92, 42.92], ["M9", 248.92, 46.92], ["M9", 248.92, 50.92], ["M9", 248.92, 54.92],
  ["M9", 298.92, 42.92], ["M9", 298.92, 46.92], ["M9", 298.92, 50.92], ["M9", 298.92, 54.92],
  ["M9", 48.92, 92.92], ["M9", 48.92, 96.92], ["M9", 48.92, 100.92], ["M9", 48.92, 104.92],
  ["M9", 98.92, 92.92], ["M9", 98.92, 96.92], ["M9", 98.92, 100.92], ["M9", 98.92, 104.92],
  ["M9", 148.92, 92.92], ["M9", 148.92, 96.92], ["M9", 148.92, 100.92], ["M9", 148.92, 104.92],
  ["M9", 198.92, 92.92], ["M9", 198.92, 96.92], ["M9", 198.92, 100.92], ["M9", 198.92, 104.92],
  ["M9", 248.92, 92.92], ["M9", 248.92, 96.92], ["M9", 248.92, 100.92], ["M9", 248.92, 104.92],
  ["M9", 298.92, 92.92], ["M9", 298.92, 96.92], ["M9", 298.92, 100.92], ["M9", 298.92, 104.92],
  ["M9", 48.92, 142.92], ["M9", 48.92, 146.92], ["M9", 48.92, 150.92], ["M9", 48.92, 154.92],
  ["M9", 98.92, 142.92], ["M9", 98.92, 146.92], ["M9", 98.92, 150.92], ["M9", 98.92, 154.92],
  ["M9", 148.92, 142.92], ["M9", 148.92, 146.92], ["M9", 148.92, 150.92], ["M9", 148.92, 154.92],
  ["M9", 198.92, 142.92], ["M9", 198.92, 146.92], ["M9", 198.92, 150.92], ["M9", 198.92, 154.92],
  ["M9", 248.92, 142.92], ["M9", 248.92, 146.92], ["M9", 248.92, 150.92], ["M9", 248.92, 154.92],
  ["M9", 298.92, 142.92], ["M9", 298.92, 146.92], ["M9", 298.92, 150.92], ["M9", 298.92, 154.92],
  ["M9", 48.92, 192.92], ["M9", 48.92, 196.92], ["M9", 48.92, 200.92], ["M9", 48.92, 204.92],
  ["M9", 98.92, 192.92], ["M9", 98.92, 196.92], ["M9", 98.92, 200.92], ["M9", 98.92, 204.92],
  ["M9", 148.92, 192.92], ["M9", 148.92, 196.92], ["M9", 148.92, 200.92], ["M9", 148.92, 204.92],
  ["M9", 198.92, 192.92], ["M9", 198.92, 196.92], ["M9", 198.92, 200.92], ["M9", 198.92, 204.92],
  ["M9", 248.92, 192.92], ["M9", 248.92, 196.92], ["M9", 248.92, 200.92], ["M9", 248.92, 204.92],
  ["M9", 298.92, 192.92], ["M9", 298.92, 196.92], ["M9", 298.92, 200.92], ["M9", 298.92, 204.92],
]
