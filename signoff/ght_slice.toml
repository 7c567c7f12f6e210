include = "signoff/ght_slice.limits.toml"
design = "designs/ght_slice.json"

[files]
synth = "build/ght_slice/synth.v"
def = "build/ght_slice/final.def"
gds = "build/ght_slice/final.gds"

# MODES
# Each mode file holds its case analysis ahead of the common constraints, so that the port budgets
# are taken against the clock tree of that mode.
[[mode]]
name = "func"
sdc = ["constraints/ght_slice_func.sdc", "constraints/ght_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ght_slice_shift.sdc", "constraints/ght_slice.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ght_slice_capture.sdc", "constraints/ght_slice.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ght_slice_mbist.sdc", "constraints/ght_slice.sdc"]

# PORT BUDGETS
# Every slice port is registered on the top's side. The slice keeps 30% of the core period and gives
# 70% to the top, in every mode.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after placement"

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

# POWER
# The slice is fed over its M7 supply pins, which the top's grid reaches.
[power]
workload = "test=workload"

# STRUCTURE
# The slice number in the pending tag is written by the top, and the header's reserved bits are driven low.
[[allow]]
what = "constant_output"
names = [
  "mem_hdr[11]", "mem_hdr[12]", "mem_hdr[47]", "mem_hdr[48]", "mem_hdr[49]", "mem_hdr[50]", "mem_hdr[51]", "mem_hdr[52]",
  "mem_hdr[53]", "mem_hdr[54]", "mem_hdr[55]", "mem_hdr[56]", "mem_hdr[57]", "mem_hdr[58]", "mem_hdr[59]", "mem_hdr[60]",
  "mem_hdr[61]", "mem_hdr[62]", "mem_hdr[63]",
]
reason = "ptag.slice of the memory request header is filled in by the top's memory arbiter, and bits 63:47 are reserved and driven low"

# The completion's slice bits chose this slice at the top, and reserved header bits carry nothing.
[[allow]]
what = "unread_input"
names = [
  "req_hdr[63]", "cpl_hdr[7]", "cpl_hdr[8]", "cpl_hdr[11]", "cpl_hdr[12]", "cpl_hdr[13]", "cpl_hdr[14]", "cpl_hdr[15]",
  "cpl_hdr[16]", "cpl_hdr[17]", "cpl_hdr[18]", "cpl_hdr[19]", "cpl_hdr[20]", "cpl_hdr[21]", "cpl_hdr[22]", "cpl_hdr[23]",
  "cpl_hdr[24]", "cpl_hdr[25]", "cpl_hdr[26]", "cpl_hdr[27]", "cpl_hdr[28]", "cpl_hdr[29]", "cpl_hdr[30]", "cpl_hdr[31]",
  "cpl_hdr[32]", "cpl_hdr[33]", "cpl_hdr[34]", "cpl_hdr[35]", "cpl_hdr[36]", "cpl_hdr[37]", "cpl_hdr[38]", "cpl_hdr[39]",
  "cpl_hdr[40]", "cpl_hdr[41]", "cpl_hdr[42]", "cpl_hdr[43]", "cpl_hdr[44]", "cpl_hdr[45]", "cpl_hdr[46]", "cpl_hdr[47]",
]
reason = "the completion's ptag.slice bits were used by the top to steer it here, completion header bits 47:11 and request header bit 63 are reserved"
