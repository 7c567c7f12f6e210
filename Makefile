THREADS ?= 4
BUILD ?= build
export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

include tools/tools.mk
# include model/model.mk

SHELL := /bin/bash
export PYTHONDONTWRITEBYTECODE := 1
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place

# SOURCES
PACKAGE := rtl/common/ght_pkg.sv
COMMON_RTL := $(PACKAGE) $(filter-out $(PACKAGE),$(sort $(wildcard rtl/common/*.sv)))
SLICE_RTL := $(sort $(wildcard rtl/slice/*.sv))
TOP_RTL := $(sort $(wildcard rtl/top/*.sv))
RTL_ght_slice := $(COMMON_RTL) $(SLICE_RTL)
RTL_ght_top := $(COMMON_RTL) $(SLICE_RTL) $(TOP_RTL)
SDC_ght_slice ?= constraints/ght_slice.sdc
SDC_ght_top ?= constraints/ght_top.sdc

# LIBRARIES
# Synthesis maps to LVT and RVT; placement repair may add SLVT where a path needs it.
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
MACRO_LIBS := $(LIB_DIR)/fakeregfile_64x64.lib $(LIB_DIR)/fakeregfile_128x64.lib
CELL_LIBS = $(foreach vt,RVT LVT,$(foreach kind,SEQ_$(vt)_SS_nldm_220123.lib AO_$(vt)_SS_nldm_211120.lib.gz \
  INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz,$(LIB_DIR)/asap7sc7p5t_$(kind)))
AREA_LIBS = $(CELL_LIBS) $(wildcard $(LIB_DIR)/asap7sc7p5t_*_SLVT_SS_*.lib*)
SYNTH_LIBS = $(CELL_LIBS) $(MACRO_LIBS)
SYNTH_DONT_USE := DFFHQx4* DFFLQx4* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx*DC*
SYNTH_CLOCK_GATE := ICGx1_ASAP7_75t_R
SYNTH_EFFORT ?= medium

# SCAN CHAINS
# The chain counts are the package's; the top's chains follow the slices' on the scan ports.
SLICE_SCAN_CHAINS := $(shell sed -nE 's/.*SLICE_SCAN_CHAINS *= *([0-9]+).*/\1/p' $(PACKAGE))
TOP_SCAN_CHAINS := $(shell sed -nE 's/.*TOP_SCAN_CHAINS *= *([0-9]+).*/\1/p' $(PACKAGE))
SCAN_ARGS_ght_slice := SCAN_CHAINS=$(SLICE_SCAN_CHAINS) SCAN_FIRST_CHAIN=0
SCAN_ARGS_ght_top := SCAN_CHAINS=$(TOP_SCAN_CHAINS) SCAN_FIRST_CHAIN=$(shell echo $$((4 * $(SLICE_SCAN_CHAINS))))

# CONTENT KEYS
# A stage is redone when the content of its inputs changes, never because of a file date.
hash_files = $(shell cat $(1) /dev/null 2>/dev/null | sha256sum | cut -c1-16)
hash_text = $(shell echo '$(1)' | sha256sum | cut -c1-16)
FLOORPLAN_SCRIPTS := $(sort $(wildcard floorplan/*.py)) $(addprefix flow/common/,timing.tcl pins.tcl scan_swap.tcl macros.tcl)
PLACE_SCRIPTS := $(addprefix flow/common/,scan_stitch.tcl place_repair.tcl)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) WORK_HOME=$(abspath $(BUILD)/$(1)/orfs) \
  LEVEL_BUILD=$(abspath $(BUILD)/$(1)) NUM_CORES=$(THREADS) $(SCAN_ARGS_$(1)) $(FLOW_TOOL_VARS)
ORFS_RESULTS = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base

define level_rules
$(1)_SYNTH_KEY := $$(call hash_text,$$(call hash_files,$$(RTL_$(1)) $$(SDC_$(1)) tools/synth.tcl tools/tools.mk) \
  $$(SYNTH_LIBS) $$(SYNTH_DONT_USE) $$(SYNTH_EFFORT) $$(SYNTH_BLACKBOXES_$(1)))
$(1)_FLOORPLAN_KEY := $$(call hash_text,$$($(1)_SYNTH_KEY) $$($(1)_EXTRA_KEY) \
  $$(call hash_files,flow/$(1)/config.mk $$(wildcard flow/$(1)/*.tcl) $$(FLOORPLAN_SCRIPTS) floorplan/pins/$(1).pins))
$(1)_PLACE_KEY := $$(call hash_text,$$($(1)_FLOORPLAN_KEY) $$(call hash_files,$$(PLACE_SCRIPTS)))
$(1)_STAMP := $(BUILD)/$(1)/stamp

.PHONY: synth-$(1) floorplan-$(1) place-$(1) pins-$(1) check-$(1) picture-$(1) clean-$(1)
synth-$(1): $$($(1)_STAMP)/synth-$$($(1)_SYNTH_KEY)
floorplan-$(1): $$($(1)_STAMP)/floorplan-$$($(1)_FLOORPLAN_KEY)
place-$(1): $$($(1)_STAMP)/place-$$($(1)_PLACE_KEY)

# SYNTHESIS
$$($(1)_STAMP)/synth-$$($(1)_SYNTH_KEY):
	rm -rf $$($(1)_STAMP) && mkdir -p $$($(1)_STAMP) $(BUILD)/$(1)/synth
	cp $$(SDC_$(1)) $(BUILD)/$(1)/synth.sdc
	$$(call synth_run,$(1),$$(abspath $(BUILD)/$(1)/synth))
	cp $(BUILD)/$(1)/synth/synth.v $(BUILD)/$(1)/synth.v
	touch $$@

# Regenerates the committed pin list from the netlist's ports.
pins-$(1): synth-$(1)
	python3 floorplan/pin_list.py generate $(1) --netlist $(BUILD)/$(1)/synth.v --output floorplan/pins/$(1).pins

# FLOORPLAN
$$($(1)_STAMP)/floorplan-$$($(1)_FLOORPLAN_KEY): $$($(1)_STAMP)/synth-$$($(1)_SYNTH_KEY) $$($(1)_FLOORPLAN_DEPS)
	rm -f $$($(1)_STAMP)/floorplan-* $$($(1)_STAMP)/place-*
	$$(call outline_$(1))
	python3 floorplan/pin_list.py place --pin-list floorplan/pins/$(1).pins \
	  --outline $(BUILD)/$(1)/outline.json --output $(BUILD)/$(1)/pins.loc
	python3 floorplan/macros.py $(1) --outline $(BUILD)/$(1)/outline.json --netlist $(BUILD)/$(1)/synth.v \
	  --lef $$(MACRO_LEFS) --output $(BUILD)/$(1)/macros.loc --regions $(BUILD)/$(1)/regions.loc
	rm -rf $(BUILD)/$(1)/orfs && mkdir -p $$(call ORFS_RESULTS,$(1))
	cp $(BUILD)/$(1)/synth.v $$(call ORFS_RESULTS,$(1))/1_2_yosys.v
	cp $(BUILD)/$(1)/synth.sdc $$(call ORFS_RESULTS,$(1))/1_2_yosys.sdc
	$$(call ORFS,$(1)) do-1_synth do-floorplan
	$$(call stage_views,$(1),floorplan,2_floorplan,0)
	touch $$@

# PLACEMENT
$$($(1)_STAMP)/place-$$($(1)_PLACE_KEY): $$($(1)_STAMP)/floorplan-$$($(1)_FLOORPLAN_KEY)
	rm -f $$($(1)_STAMP)/place-*
	$$(call ORFS,$(1)) do-place
	$$(call stage_views,$(1),place,3_place,1)
	$$(call picture,$(1))
	python3 scripts/check_floorplan.py $(1) --build $(BUILD)/$(1) --config flow/$(1)/config.mk $$(SCAN_ARGS_$(1))
	touch $$@

picture-$(1):
	$$(call picture,$(1))

# Holds the placed level to the floorplan and scan targets again, without placing it.
check-$(1):
	python3 scripts/check_floorplan.py $(1) --build $(BUILD)/$(1) --config flow/$(1)/config.mk $$(SCAN_ARGS_$(1))

clean-$(1):
	rm -rf $(BUILD)/$(1)
endef

# Database, DEF and timing report of one stage.
# $(1) level, $(2) stage, $(3) ORFS result stem, $(4) 1 once cells are placed
define stage_views
	cp $(call ORFS_RESULTS,$(1))/$(3).odb $(BUILD)/$(1)/$(2).odb
	cp $(call ORFS_RESULTS,$(1))/$(3).sdc $(BUILD)/$(1)/$(2).sdc
	$(call ORFS,$(1)) run RUN_SCRIPT=$(abspath flow/common/report_stage.tcl) RUN_LOG_NAME_STEM=$(2)_report \
	  STAGE_ODB=$(3).odb STAGE_SDC=$(3).sdc STAGE_NAME=$(2) STAGE_PLACED=$(4) \
	  STAGE_DEF=$(abspath $(BUILD)/$(1)/$(2).def) STAGE_REPORT=$(abspath $(BUILD)/$(1)/$(2)_timing.rpt) > /dev/null
	grep -E '^(wns|cells)' $(BUILD)/$(1)/$(2)_timing.rpt
endef

# Layout picture of the placed level. Below about 4.5 pixels per um the standard cells are not drawn,
# so the top shows its floorplan and the slice its cells.
IMAGE_WIDTH_ght_slice := 330
IMAGE_WIDTH_ght_top := 640
define picture
	$(call ORFS,$(1)) run OPENROAD_EXE=$(VIEW_EXE) RUN_SCRIPT=$(abspath flow/common/picture.tcl) \
	  RUN_LOG_NAME_STEM=picture STAGE_DEF=$(abspath $(BUILD)/$(1)/place.def) \
	  STAGE_IMAGE=$(abspath doc/images/$(1)_place.png) STAGE_IMAGE_WIDTH=$(IMAGE_WIDTH_$(1)) QT_QPA_PLATFORM=offscreen
endef

# OUTLINES
define outline_ght_slice
	python3 floorplan/outline.py ght_slice --netlist $(BUILD)/ght_slice/synth.v --liberty $(AREA_LIBS) \
	  --lef $(MACRO_LEFS) --json $(BUILD)/ght_slice/outline.json --make $(BUILD)/ght_slice/outline.mk
endef

define outline_ght_top
	python3 floorplan/outline.py ght_top --slice-outline $(BUILD)/ght_slice/outline.json \
	  --json $(BUILD)/ght_top/outline.json --make $(BUILD)/ght_top/outline.mk
endef

# The top places each slice as a block, so it waits for the slice's placed abstract.
SYNTH_BLACKBOXES_ght_top := ght_slice
ght_top_EXTRA_KEY = $(ght_slice_PLACE_KEY)
ght_top_FLOORPLAN_DEPS = $(BUILD)/ght_slice/stamp/abstract-$(ght_slice_PLACE_KEY)

$(foreach level,ght_slice ght_top,$(eval $(call level_rules,$(level))))

# SLICE ABSTRACT
.PHONY: abstract-ght_slice
abstract-ght_slice: $(BUILD)/ght_slice/stamp/abstract-$(ght_slice_PLACE_KEY)
$(BUILD)/ght_slice/stamp/abstract-$(ght_slice_PLACE_KEY): $(BUILD)/ght_slice/stamp/place-$(ght_slice_PLACE_KEY)
	$(call ORFS,ght_slice) run RUN_SCRIPT=$(abspath flow/common/abstract.tcl) RUN_LOG_NAME_STEM=abstract \
	  ABSTRACT_DIR=$(abspath $(BUILD)/ght_slice/abstract)
	touch $@

# LEVELS
.PHONY: synth floorplan place
synth: synth-ght_slice synth-ght_top
floorplan: floorplan-ght_slice floorplan-ght_top
place: place-ght_slice place-ght_top
