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
# VDD and VSS bumps stand on a 50 um pitch, 25 um apart in x and y (VDD at 23.92 + 50 i um, VSS 25 um
# further). M9 straps of 1.6 um stand every 10 um for each net, VDD centred at 24.2 + 10 i um and VSS
# 5 um further, so that each bump stands over a strap of its own net. Each bump feeds that strap at
# four points over 12 um of its pad.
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
