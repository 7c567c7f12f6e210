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
