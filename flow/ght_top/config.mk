export PLATFORM = asap7
export DESIGN_NAME = ght_top
export DESIGN_NICKNAME = ght_top
export FLOW_VARIANT = base

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LEVEL_BUILD ?= $(abspath $(FLOW_DIR)/../build/ght_top)
SLICE_ABSTRACT ?= $(abspath $(LEVEL_BUILD)/../ght_slice/abstract)

# NETLIST AND CORNER
export VERILOG_FILES = $(LEVEL_BUILD)/synth.v
export SDC_FILE = $(LEVEL_BUILD)/synth.sdc
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(SLICE_ABSTRACT)/ght_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(SLICE_ABSTRACT)/ght_slice.lib
export GDS_ALLOW_EMPTY = fake.*

override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# TIMING
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/common/timing.tcl

# FLOORPLAN
include $(LEVEL_BUILD)/outline.mk
export FOOTPRINT_TCL = $(FLOW_DIR)/common/pins.tcl
export PIN_LOCATIONS = $(LEVEL_BUILD)/pins.loc
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_swap.tcl
export SCAN_EXCLUDE = u_tap.*

# MACROS AND SLICES
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/ght_top/macros.tcl
export MACRO_POSITIONS = $(LEVEL_BUILD)/macros.loc
export MODULE_REGIONS = $(LEVEL_BUILD)/regions.loc
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# POWER GRID
export PDN_TCL = $(FLOW_DIR)/ght_top/pdn.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/scan_stitch.tcl
# The build passes the package's chain counts.
export SCAN_CHAINS ?= 6
export SCAN_FIRST_CHAIN ?= 32
export SCAN_REPORT = $(LEVEL_BUILD)/scan_chains.tsv
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/common/place_repair.tcl
export TNS_END_PERCENT = 100
