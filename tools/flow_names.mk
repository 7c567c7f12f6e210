# FLOW NAMES
# Names in the flow scripts' interface that carry a tool's name.
ORFS_SYNTH_STEM := 1_2_yosys
PICTURE_TOOL_VARS = OPENROAD_EXE=$(VIEW_EXE)
