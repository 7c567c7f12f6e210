export PLATFORM = asap7
export DESIGN_NAME = ght_top
export DESIGN_NICKNAME = ght_top
export FLOW_VARIANT = base

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LEVEL_BUILD ?= $(abspath $(FLOW_DIR)/../build/ght_top)
# The build names the slice's views and GDS.
SLICE_VIEWS ?= $(abspath $(LEVEL_BUILD)/../ght_slice/abstract)
SLICE_GDS ?= $(abspath $(LEVEL_BUILD)/../ght_slice/final.gds)

# NETLIST AND CORNER
export VERILOG_FILES = $(LEVEL_BUILD)/synth.v
export SDC_FILE = $(LEVEL_BUILD)/synth.sdc
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(SLICE_VIEWS)/ght_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(SLICE_VIEWS)/ght_slice_slow.lib
export ADDITIONAL_GDS = $(SLICE_GDS)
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
# The register files' pins are on their west edges, and each input there needs about 50 ps of hold
# buffering. Rows stop 4 um short of them, so that the buffers and the port registers leave the
# gcells at the pins to the wires.
export MACRO_PLACE_HALO = 4 2
export MACRO_ROWS_HALO_X = 4
export MACRO_ROWS_HALO_Y = 2

# POWER GRID
export PDN_TCL = $(FLOW_DIR)/ght_top/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/common/pdn_vias.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.35
# Hold repair adds about 10,000 buffers after placement, mostly beside the port registers in the
# middle of the spine. Two free sites on each side of every cell leave them room there.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/scan_stitch.tcl
# The build passes the package's chain counts.
export SCAN_CHAINS ?= 6
export SCAN_FIRST_CHAIN ?= 32
export SCAN_REPORT = $(LEVEL_BUILD)/scan_chains.tsv
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/common/place_repair.tcl
export TNS_END_PERCENT = 100

# CORNERS
# Repair sees the slow and the fast corner, each with the slice's view of that corner. The register
# files have one typical view, used for both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(SLICE_VIEWS)/ght_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(SLICE_VIEWS)/ght_slice_fast.lib
export FLOW_SDC = $(LEVEL_BUILD)/synth.sdc

# CLOCK TREE
export CTS_DETACHED_MACROS = fakeregfile_64x64
export CTS_ARGS = -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} -root_buf BUFx12_ASAP7_75t_L -max_skew 40
# Each register file is clocked by a BUFx12 of its own, hung one level nearer the root than the leaf
# of its nearest flop: with the leaf's own cell beside that leaf, the register files were clocked 44 ps
# (slice) and 38 ps (top) after their flops at FF, and took 1,100 and 1,563 hold buffers (release 1.1,
# scripts/hold_classes.py); this way a trial slice took 150.
export MACRO_CLOCK_CELL = BUFx12_ASAP7_75t_L
export MACRO_CLOCK_UP = 1
export PRE_CTS_TCL = $(FLOW_DIR)/ght_top/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/ght_top/cts_repair.tcl
# The slices' clock pins hang on a tree of their own from the root, and the top's own tree is
# balanced against the slices' registers by query (flow/ght_top/cts_repair.tcl): stages of one of
# TOP_CLOCK_TRUNK_CELLS go ahead of the top's tree while its registers are early, or of one of
# SLICE_CLOCK_FEED_CELLS ahead of the slices' feed while theirs are, each only if it lowers the largest
# gap between the two means over the corners. Then up to TOP_CLOCK_TRIM_ROUNDS changes of cell, each
# to one of TOP_CLOCK_TRIM_CELLS on a level of the feed tree or on a stage, go in where one lowers that
# gap by TOP_CLOCK_TRIM_GAIN ps or more; the three thresholds let it narrow the spread between the
# corners (release 1.3's routed top: the slices 7.0 ps early at SS, 1.8 ps late at FF, flat).
# The slices' own latency comes from their views (ght_slice_CORNER.latency), at the slew of each pin.
# Flat timing fails the top where its registers' mean comes more than FLOW_INPUT_HOLD_MARGIN after the
# mean of all registers. The slices hold the share TOP_CLOCK_SLICE_SHARE of the core clock's registers
# (4 x 7,119 of 37,323 in release 1.2's netlists, 0.763, rounded up), so a gap between the two means
# puts the top that share of it off the flat mean. The stage therefore stops if the means stay more
# than FLOW_INPUT_HOLD_MARGIN / TOP_CLOCK_SLICE_SHARE (6.5 ps) apart at any corner.
export CTS_DETACHED_BLOCKS = ght_slice
export SLICE_VIEWS_DIR = $(SLICE_VIEWS)
export SLICE_CLOCK_CELL = BUFx12_ASAP7_75t_L
export TOP_CLOCK_TRUNK_CELLS = BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L
export SLICE_CLOCK_FEED_CELLS = BUFx12_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L
export TOP_CLOCK_BALANCE_MAX_STAGES = 12
export TOP_CLOCK_TRIM_CELLS = $(foreach vt,R L SL,$(foreach size,2 3 4 5 6f 8 12 16f,BUFx$(size)_ASAP7_75t_$(vt)))
export TOP_CLOCK_TRIM_ROUNDS = 4
export TOP_CLOCK_TRIM_GAIN = 0.2
export TOP_CLOCK_SLICE_SHARE = 0.77
export SKIP_CTS_REPAIR_TIMING = 1
# tdo launches on the falling edge of tck against the TAP registers' mean arrival (review finding R12).
export EARLY_CLOCK_PORT = tck
export EARLY_CLOCK_FLOPS = u_tap.tdo*
# The chain in front of the other TAP registers is sized by query (flow/common/tap_clock.tcl) until
# their mean stands EARLY_CLOCK_LEAD ps (SS) after the tdo flop's clock. With the TAP registers' mean
# as its launch, tdo missed its budget by 120 ps at SS (review finding R12); release 1.1's six BUFx2
# gave a lead of 195.7 ps, and flat timing a tdo setup slack of +95.7 ps at SS and +18.2 ps at FF (run 17).
export EARLY_CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_R
export EARLY_CLOCK_LEAD = 190
export EARLY_CLOCK_MAX_STAGES = 12
export PORT_SKEW_EXCLUDE = scan_* rst_n presetn trst_n
export SETUP_SLACK_MARGIN = 10
# Hold repair buffers only ends that miss the margin (tools/pnr_settings.tcl). Left to pad ends that
# already met it, repair kept 15 to 40 ps more hold slack than the margin at FF on release 1.1's
# layouts, and the slice's scan paths took 815 buffers where a trial took 141.
export HOLD_REPAIR_MISSED_ONLY = 1
# Ends that routing takes under the margin are repaired again on extracted wires after detailed
# routing (POST_DETAIL_ROUTE_TCL of the tool settings).
export POST_ROUTE_HOLD_REPAIR = 1
export POST_ROUTE_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export HOLD_SLACK_MARGIN = 5
# Timed flat, the core clock's port delays count from the mean clock arrival over all registers,
# the slices' included. The core inputs are repaired 5 ps beyond the constraints to cover the top's
# mean coming after the flat mean, which the clock-tree stage bounds by this margin.
export FLOW_INPUT_HOLD_MARGIN = 5
export FLOW_INPUT_HOLD_PORTS = link0_req_* link0_rsp_ready link1_req_* link1_rsp_ready mem_req_ready mem_cpl_* \
  scan_in*

# REPORTS
export SKIP_REPORT_METRICS = 1

# FINISHING
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/common/final_report.tcl
