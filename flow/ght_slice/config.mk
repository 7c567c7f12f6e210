export PLATFORM = asap7
export DESIGN_NAME = ght_slice
export DESIGN_NICKNAME = ght_slice
export FLOW_VARIANT = base

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LEVEL_BUILD ?= $(abspath $(FLOW_DIR)/../build/ght_slice)

# NETLIST AND CORNER
export VERILOG_FILES = $(LEVEL_BUILD)/synth.v
export SDC_FILE = $(LEVEL_BUILD)/synth.sdc
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# DFFHQx4 has no scan twin, and scan flops and clock gates come only from the netlist and the scan swap.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# TIMING
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/common/timing.tcl

# FLOORPLAN
include $(LEVEL_BUILD)/outline.mk
export FOOTPRINT_TCL = $(FLOW_DIR)/common/pins.tcl
export PIN_LOCATIONS = $(LEVEL_BUILD)/pins.loc
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_swap.tcl

# MACROS
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/common/macros.tcl
export MACRO_POSITIONS = $(LEVEL_BUILD)/macros.loc
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# POWER GRID
export PDN_TCL = $(FLOW_DIR)/ght_slice/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/common/pdn_vias.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/scan_stitch.tcl
# The build passes the package's chain counts.
export SCAN_CHAINS ?= 8
export SCAN_REPORT = $(LEVEL_BUILD)/scan_chains.tsv
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/common/place_repair.tcl
export TNS_END_PERCENT = 100

# CORNERS
# Repair sees the slow and the fast corner. The register files have one typical view, used for both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FLOW_SDC = $(LEVEL_BUILD)/synth.sdc

# CLOCK TREE
export CTS_DETACHED_MACROS = fakeregfile_64x64 fakeregfile_128x64
export CTS_ARGS = -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} -root_buf BUFx12_ASAP7_75t_L -max_skew 40
# Each register file is clocked by a BUFx12 of its own, hung one level nearer the root than the leaf
# of its nearest flop: with the leaf's own cell beside that leaf, the register files were clocked 44 ps
# (slice) and 38 ps (top) after their flops at FF, and took 1,100 and 1,563 hold buffers (release 1.1,
# scripts/hold_classes.py); this way a trial slice took 150.
export MACRO_CLOCK_CELL = BUFx12_ASAP7_75t_L
export MACRO_CLOCK_UP = 1
export PRE_CTS_TCL = $(FLOW_DIR)/common/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/common/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export PORT_SKEW_EXCLUDE = scan_*
export SETUP_SLACK_MARGIN = 10
# Hold repair buffers only ends that miss the margin (tools/pnr_settings.tcl). Left to pad ends that
# already met it, repair kept 15 to 40 ps more hold slack than the margin at FF on release 1.1's
# layouts, and the slice's scan paths took 815 buffers where a trial took 141.
export HOLD_REPAIR_MISSED_ONLY = 1
# Ends that routing takes under the margin are repaired again on extracted wires after detailed
# routing (POST_DETAIL_ROUTE_TCL of the tool settings).
export POST_ROUTE_HOLD_REPAIR = 1
export POST_ROUTE_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
# Hold inside a slice reads a few ps worse in flat timing than alone. With repair that no longer pads,
# the first release 1.2 build passed flat timing with this margin of 5 ps, where release 1.1 kept 10.
export HOLD_SLACK_MARGIN = 5

# REPORTS
export SKIP_REPORT_METRICS = 1

# FINISHING
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/common/final_report.tcl
