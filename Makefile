THREADS ?= 4
BUILD ?= build
export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

include tools/tools.mk
include tools/flow_names.mk
include model/model.mk

SHELL := /bin/bash
export PYTHONDONTWRITEBYTECODE := 1
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := final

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
FLOORPLAN_SCRIPTS := $(sort $(wildcard floorplan/*.py)) tools/pnr_settings.tcl tools/post_route_repair.tcl $(addprefix flow/common/,timing.tcl pins.tcl scan_swap.tcl macros.tcl pdn_vias.tcl)
PLACE_SCRIPTS := $(addprefix flow/common/,scan_stitch.tcl place_repair.tcl)
CTS_SCRIPTS := $(addprefix flow/common/,cts_prepare.tcl cts_repair.tcl port_skew.tcl tap_clock.tcl)
FINAL_SCRIPTS := flow/common/final_report.tcl
ECO_SCRIPTS := flow/common/late_clock.tcl flow/common/port_skew.tcl
# The top's late registers get an ECO after routing (flow/common/late_clock.tcl): the guard, in ps,
# below the sign-off's port-register limit at which a register's clock buffer goes to SLVT.
LATE_CLOCK_GUARD_ght_top := 5
VIEWS_SCRIPTS := flow/common/views.tcl

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) WORK_HOME=$(abspath $(BUILD)/$(1)/orfs) \
  LEVEL_BUILD=$(abspath $(BUILD)/$(1)) NUM_CORES=$(THREADS) $(SCAN_ARGS_$(1)) $(LEVEL_ARGS_$(1)) $(FLOW_TOOL_VARS)
ORFS_RESULTS = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base

define level_rules
$(1)_SYNTH_KEY := $$(call hash_text,$$(call hash_files,$$(RTL_$(1)) $$(SDC_$(1)) tools/synth.tcl tools/tools.mk) \
  $$(SYNTH_LIBS) $$(SYNTH_DONT_USE) $$(SYNTH_EFFORT) $$(SYNTH_BLACKBOXES_$(1)))
$(1)_FLOORPLAN_KEY := $$(call hash_text,$$($(1)_SYNTH_KEY) $$($(1)_EXTRA_KEY) \
  $$(call hash_files,flow/$(1)/config.mk $$(wildcard flow/$(1)/*.tcl) $$(FLOORPLAN_SCRIPTS) floorplan/pins/$(1).pins))
$(1)_PLACE_KEY := $$(call hash_text,$$($(1)_FLOORPLAN_KEY) $$(call hash_files,$$(PLACE_SCRIPTS)))
$(1)_CTS_KEY := $$(call hash_text,$$($(1)_PLACE_KEY) $$(call hash_files,$$(CTS_SCRIPTS)))
$(1)_ROUTE_KEY := $$($(1)_CTS_KEY)
$(1)_ECO_KEY := $$(if $$(LATE_CLOCK_GUARD_$(1)),$$(call hash_text,$$($(1)_ROUTE_KEY) \
  $$(call hash_files,$$(ECO_SCRIPTS)) $$(LATE_CLOCK_GUARD_$(1))),$$($(1)_ROUTE_KEY))
$(1)_ECO_STAMP := $$(if $$(LATE_CLOCK_GUARD_$(1)),$(BUILD)/$(1)/stamp/eco-$$($(1)_ECO_KEY),$(BUILD)/$(1)/stamp/route-$$($(1)_ROUTE_KEY))
$(1)_FINAL_KEY := $$(call hash_text,$$($(1)_ECO_KEY) $$(call hash_files,$$(FINAL_SCRIPTS)))
$(1)_STAMP := $(BUILD)/$(1)/stamp

.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) route-$(1) eco-$(1) final-$(1) pins-$(1) check-$(1) picture-$(1) clean-$(1)
synth-$(1): $$($(1)_STAMP)/synth-$$($(1)_SYNTH_KEY)
floorplan-$(1): $$($(1)_STAMP)/floorplan-$$($(1)_FLOORPLAN_KEY)
place-$(1): $$($(1)_STAMP)/place-$$($(1)_PLACE_KEY)
cts-$(1): $$($(1)_STAMP)/cts-$$($(1)_CTS_KEY)
route-$(1): $$($(1)_STAMP)/route-$$($(1)_ROUTE_KEY)
eco-$(1): $$($(1)_ECO_STAMP)
final-$(1): $$($(1)_STAMP)/final-$$($(1)_FINAL_KEY)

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
	cp $(BUILD)/$(1)/synth.v $$(call ORFS_RESULTS,$(1))/$(ORFS_SYNTH_STEM).v
	cp $(BUILD)/$(1)/synth.sdc $$(call ORFS_RESULTS,$(1))/$(ORFS_SYNTH_STEM).sdc
	$$(call ORFS,$(1)) do-1_synth do-floorplan
	$$(call stage_views,$(1),floorplan,2_floorplan,none,0)
	touch $$@

# PLACEMENT
$$($(1)_STAMP)/place-$$($(1)_PLACE_KEY): $$($(1)_STAMP)/floorplan-$$($(1)_FLOORPLAN_KEY)
	rm -f $$($(1)_STAMP)/place-*
	$$(call ORFS,$(1)) do-place
	$$(call stage_views,$(1),place,3_place,placement,0)
	python3 scripts/check_floorplan.py $(1) --build $(BUILD)/$(1) --config flow/$(1)/config.mk $$(SCAN_ARGS_$(1))
	touch $$@

# CLOCK TREE
$$($(1)_STAMP)/cts-$$($(1)_CTS_KEY): $$($(1)_STAMP)/place-$$($(1)_PLACE_KEY)
	rm -f $$($(1)_STAMP)/cts-* $$($(1)_STAMP)/route-* $$($(1)_STAMP)/final-*
	$$(call ORFS,$(1)) do-cts
	$$(call stage_views,$(1),cts,4_cts,placement,1)
	touch $$@

# ROUTING
# Global routing stops where tracks run out. The congestion table of its first route, the edges left
# over the reduced capacity after the repairs, if any, and the router's last violation count go to
# route_congestion.rpt.
$$($(1)_STAMP)/route-$$($(1)_ROUTE_KEY): $$($(1)_STAMP)/cts-$$($(1)_CTS_KEY)
	rm -f $$($(1)_STAMP)/route-* $$($(1)_STAMP)/final-*
	$$(call ORFS,$(1)) do-route
	grep -A12 'GRT-0096' $$(call ORFS_LOGS,$(1))/5_1_grt.log | tail -13 > $(BUILD)/$(1)/route_congestion.rpt
	{ grep -E 'GRT-9010' $$(call ORFS_LOGS,$(1))/5_1_grt.log || true; } | tail -1 >> $(BUILD)/$(1)/route_congestion.rpt
	grep -E 'Number of violations' $$(call ORFS_LOGS,$(1))/5_2_route.log | tail -1 >> $(BUILD)/$(1)/route_congestion.rpt
	cp $$(call ORFS_REPORTS,$(1))/5_route_drc.rpt $(BUILD)/$(1)/route_drc.rpt
	$$(call stage_views,$(1),route,5_route,extracted,1)
	cat $(BUILD)/$(1)/route_congestion.rpt
	touch $$@

# ECO ON THE ROUTED LAYOUT
# A level that sets LATE_CLOCK_GUARD_<level> has the clock buffers of its late registers swapped to
# SLVT (flow/common/late_clock.tcl), on the routed database that the routing stage kept; the result
# replaces the flow's routed database, from which fill and the final views follow. Other levels go from
# routing to the final stage.
ifneq ($$(LATE_CLOCK_GUARD_$(1)),)
$$($(1)_ECO_STAMP): $$($(1)_STAMP)/route-$$($(1)_ROUTE_KEY)
	rm -f $$($(1)_STAMP)/eco-* $$($(1)_STAMP)/final-*
	cp $(BUILD)/$(1)/route.odb $$(call ORFS_RESULTS,$(1))/5_route_routed.odb
	$$(call ORFS,$(1)) run RUN_SCRIPT=$$(abspath flow/common/late_clock.tcl) \
	  RUN_LOG_NAME_STEM=eco_late_clock ECO_ODB=5_route_routed.odb ECO_SDC=5_route.sdc \
	  ECO_SPEF=$$(abspath $(BUILD)/$(1)/eco.spef) ECO_OUT_ODB=$$(abspath $$(call ORFS_RESULTS,$(1))/5_route.odb) \
	  LATE_CLOCK_GUARD=$$(LATE_CLOCK_GUARD_$(1)) > $(BUILD)/$(1)/eco_late_clock.log 2>&1 \
	  || { tail -5 $(BUILD)/$(1)/eco_late_clock.log; exit 1; }
	grep -E 'FLW-089' $(BUILD)/$(1)/eco_late_clock.log
	touch $$@
endif

# FILL, GDS AND FINAL VIEWS
$$($(1)_STAMP)/final-$$($(1)_FINAL_KEY): $$($(1)_ECO_STAMP) $$($(1)_FINAL_DEPS)
	rm -f $$($(1)_STAMP)/final-*
	$$(call ORFS,$(1)) do-finish do-gds
	cp $$(call ORFS_RESULTS,$(1))/6_final.gds $(BUILD)/$(1)/final.gds
	cp $$(call ORFS_RESULTS,$(1))/6_final.def $(BUILD)/$(1)/final.def
	cp $$(call ORFS_RESULTS,$(1))/6_final.v $(BUILD)/$(1)/final.v
	cp $$(call ORFS_RESULTS,$(1))/6_final.spef $(BUILD)/$(1)/final.spef
	$$(call stage_views,$(1),final,6_final,spef,1)
	$$(call picture,$(1),final,route)
	touch $$@

picture-$(1):
	$$(call picture,$(1),final,route)

# Holds the placed level to the floorplan and scan targets again, without placing it.
check-$(1):
	python3 scripts/check_floorplan.py $(1) --build $(BUILD)/$(1) --config flow/$(1)/config.mk $$(SCAN_ARGS_$(1))

clean-$(1):
	rm -rf $(BUILD)/$(1)
endef

ORFS_REPORTS = $(BUILD)/$(1)/orfs/reports/asap7/$(1)/base
ORFS_LOGS = $(BUILD)/$(1)/orfs/logs/asap7/$(1)/base

# Database, DEF and timing report of one stage.
# $(1) level, $(2) stage, $(3) ORFS result stem, $(4) parasitics (none, placement, extracted from the
# routed layout, or spef from the final report), $(5) 1 once the clock tree is built
define stage_views
	cp $(call ORFS_RESULTS,$(1))/$(3).odb $(BUILD)/$(1)/$(2).odb
	cp $(call ORFS_RESULTS,$(1))/$(3).sdc $(BUILD)/$(1)/$(2).sdc
	$(call ORFS,$(1)) run RUN_SCRIPT=$(abspath flow/common/report_stage.tcl) RUN_LOG_NAME_STEM=$(2)_report \
	  STAGE_ODB=$(3).odb STAGE_SDC=$(3).sdc STAGE_NAME=$(2) STAGE_PARASITICS=$(4) STAGE_TREE=$(5) \
	  STAGE_SPEF=$(abspath $(BUILD)/$(1)/$(2).spef) STAGE_REPORT=$(abspath $(BUILD)/$(1)/$(2)_timing.rpt) \
	  STAGE_DEF=$(if $(filter final,$(2)),,$(abspath $(BUILD)/$(1)/$(2).def)) > /dev/null
	grep -E '^(wns|corner|port_skew|cells|balance)' $(BUILD)/$(1)/$(2)_timing.rpt
endef

# Layout picture of a level. Below about 4.5 pixels per um the standard cells are not drawn, so the
# top shows its floorplan and wires, and the slice its cells.
# $(1) level, $(2) stage whose DEF is drawn, $(3) name of the picture
IMAGE_WIDTH_ght_slice := 330
IMAGE_WIDTH_ght_top := 640
define picture
	$(call ORFS,$(1)) run $(PICTURE_TOOL_VARS) RUN_SCRIPT=$(abspath flow/common/picture.tcl) \
	  RUN_LOG_NAME_STEM=picture STAGE_DEF=$(abspath $(BUILD)/$(1)/$(2).def) \
	  STAGE_IMAGE=$(abspath doc/images/$(1)_$(3).png) STAGE_IMAGE_WIDTH=$(IMAGE_WIDTH_$(1)) QT_QPA_PLATFORM=offscreen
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

# SLICE VIEWS
# The top places and routes against the routed slice's abstract and timing views. SLICE_VIEWS=place
# starts it early on the placed slice's views instead; those never stand in for the final ones.
SLICE_VIEWS ?= final
SLICE_VIEWS_DIR_final := $(BUILD)/ght_slice/abstract
SLICE_VIEWS_DIR_place := $(BUILD)/ght_slice/abstract_place
# The clock latency is written for each input slew of VIEWS_CLOCK_SLEWS (ps), a range that holds the
# slews that the top's slice feed gives the clock pins (20 ps at SS, 12 ps at FF on release 1.3) and
# those of the small feed cells that the top's clock balancing tries (78 ps at SS for a BUFx2).
VIEWS_CLOCK_SLEWS := 0 5 10 15 20 25 30 40 60 80 100 150 200
SLICE_VIEWS_KEY_final = $(call hash_text,$(ght_slice_FINAL_KEY) $(call hash_files,$(VIEWS_SCRIPTS)) $(VIEWS_CLOCK_SLEWS))
SLICE_VIEWS_KEY_place = $(call hash_text,$(ght_slice_PLACE_KEY) $(call hash_files,$(VIEWS_SCRIPTS)) $(VIEWS_CLOCK_SLEWS))
SLICE_VIEWS_STAMP_final = $(BUILD)/ght_slice/stamp/views-$(SLICE_VIEWS_KEY_final)
SLICE_VIEWS_STAMP_place = $(BUILD)/ght_slice/stamp/abstract-$(SLICE_VIEWS_KEY_place)

SYNTH_BLACKBOXES_ght_top := ght_slice
ght_top_EXTRA_KEY = $(SLICE_VIEWS_KEY_$(SLICE_VIEWS)) $(SLICE_VIEWS)
ght_top_FLOORPLAN_DEPS = $(SLICE_VIEWS_STAMP_$(SLICE_VIEWS))
ght_top_FINAL_DEPS = $(BUILD)/ght_slice/stamp/final-$(ght_slice_FINAL_KEY)
LEVEL_ARGS_ght_top = SLICE_VIEWS=$(abspath $(SLICE_VIEWS_DIR_$(SLICE_VIEWS))) SLICE_GDS=$(abspath $(BUILD)/ght_slice/final.gds)

$(foreach level,ght_slice ght_top,$(eval $(call level_rules,$(level))))

# Timing views of one corner and, at the slow corner, the abstract. Each corner has a session of its own,
# because with several corners loaded every view takes the slow corner's clock-to-output. The SDC
# leaves out the driving cells, which the model would count into every arc.
# $(1) ORFS result stem, $(2) parasitics file or empty for placement, $(3) 1 once the clock tree is
# built, $(4) folder, $(5) view corner, $(6) platform corner
define slice_view
	$(call ORFS,ght_slice) run RUN_SCRIPT=$(abspath flow/common/views.tcl) RUN_LOG_NAME_STEM=views_$(5) \
	  CORNERS= CORNER=$(6) VIEWS_CORNER=$(5) VIEWS_LEF=$(if $(filter slow,$(5)),1,0) VIEWS_ODB=$(1).odb \
	  VIEWS_SDC=views.sdc VIEWS_SPEF=$(2) VIEWS_TREE=$(3) VIEWS_DIR=$(abspath $(4)) \
	  VIEWS_CLOCK_SLEWS="$(VIEWS_CLOCK_SLEWS)" VIEWS_BLOCKED_LAYERS="M1 M2 M3 M4 M5 M6" > /dev/null
endef

define slice_views
	rm -rf $(4)
	grep -v '^set_driving_cell' $(BUILD)/ght_slice/synth.sdc > $(call ORFS_RESULTS,ght_slice)/views.sdc
	$(call slice_view,$(1),$(2),$(3),$(4),slow,WC)
	$(call slice_view,$(1),$(2),$(3),$(4),typical,TC)
	$(call slice_view,$(1),$(2),$(3),$(4),fast,BC)
	ls $(4)
endef

# SLICE VIEWS FOR THE TOP
.PHONY: abstract-ght_slice views-ght_slice
abstract-ght_slice: $(SLICE_VIEWS_STAMP_place)
$(SLICE_VIEWS_STAMP_place): $(BUILD)/ght_slice/stamp/place-$(ght_slice_PLACE_KEY)
	rm -f $(BUILD)/ght_slice/stamp/abstract-*
	$(call slice_views,3_place,,0,$(SLICE_VIEWS_DIR_place))
	touch $@

views-ght_slice: $(SLICE_VIEWS_STAMP_final)
$(SLICE_VIEWS_STAMP_final): $(BUILD)/ght_slice/stamp/final-$(ght_slice_FINAL_KEY)
	rm -f $(BUILD)/ght_slice/stamp/views-*
	$(call slice_views,6_final,$(abspath $(BUILD)/ght_slice/final.spef),1,$(SLICE_VIEWS_DIR_final))
	touch $@

# LEVELS
.PHONY: synth floorplan place cts route final
synth: synth-ght_slice synth-ght_top
floorplan: floorplan-ght_slice floorplan-ght_top
place: place-ght_slice place-ght_top
cts: cts-ght_slice cts-ght_top
route: route-ght_slice route-ght_top
final: final-ght_slice views-ght_slice final-ght_top

# HAND-OFF VIEWS
# The routed top's views for chip integration. Each timing view is written in a session of its own,
# from the top's constraints without driving cells, like the slice's.
HANDOFF := $(BUILD)/handoff

define top_view
	$(call ORFS,ght_top) run RUN_SCRIPT=$(abspath flow/common/views.tcl) RUN_LOG_NAME_STEM=handoff_$(1) \
	  CORNERS= CORNER=$(2) VIEWS_CORNER=$(1) VIEWS_LEF=$(if $(filter slow,$(1)),1,0) VIEWS_ODB=6_final.odb \
	  VIEWS_SDC=views.sdc VIEWS_SPEF=$(abspath $(BUILD)/ght_top/final.spef) VIEWS_TREE=1 \
	  VIEWS_DIR=$(abspath $(HANDOFF)) VIEWS_CLOCK_SLEWS="$(VIEWS_CLOCK_SLEWS)" \
	  VIEWS_BLOCKED_LAYERS="M1 M2 M3 M4 M5 M6 M7" > /dev/null
endef

.PHONY: handoff
handoff: final
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	grep -v '^set_driving_cell' $(BUILD)/ght_top/synth.sdc > $(call ORFS_RESULTS,ght_top)/views.sdc
	$(call top_view,slow,WC)
	$(call top_view,typical,TC)
	$(call top_view,fast,BC)
	rm -f $(HANDOFF)/ght_top.raw.lef
	cp $(BUILD)/ght_top/final.gds $(HANDOFF)/ght_top.gds
	cp $(BUILD)/ght_top/final.v $(HANDOFF)/ght_top.v
	cp $(BUILD)/ght_slice/final.v $(HANDOFF)/ght_slice.v
	cp $(BUILD)/ght_top/final.spef $(HANDOFF)/ght_top.spef
	cp $(BUILD)/ght_slice/final.spef $(HANDOFF)/ght_slice.spef
	cp $(BUILD)/ght_slice/final.gds $(HANDOFF)/ght_slice.gds
	cp $(SLICE_VIEWS_DIR_final)/ght_slice.lef $(SLICE_VIEWS_DIR_final)/ght_slice_*.lib $(HANDOFF)/
	for level in ght_top ght_slice; do \
	  for mode in func shift capture mbist; do \
	    cat constraints/$${level}_$$mode.sdc constraints/$$level.sdc > $(HANDOFF)/$${level}_$$mode.sdc; \
	  done; \
	  cp floorplan/pins/$$level.pins $(HANDOFF)/$$level.pins; \
	done
	ls $(HANDOFF)

# The committed chain report of the final layouts.
.PHONY: chain-report
chain-report: final
	python3 scripts/chain_report.py
	cp $(BUILD)/reports/scan_chains.rst doc/scan_chains.rst

# RESET ARCS
# The reset arcs of the top at each corner, one corner a session, from the port with the constraints'
# driving cell to the port with its load (ECO 1, doc/eco1.rst).
define reset_arcs
	$(call ORFS,ght_top) run RUN_SCRIPT=$(abspath flow/common/reset_arcs.tcl) RUN_LOG_NAME_STEM=reset_arcs_$(1) \
	  CORNERS= CORNER=$(2) ARCS_CORNER=$(1) ARCS_SPEF=$(abspath $(BUILD)/ght_top/final.spef) \
	  ARCS_REPORT=$(abspath $(BUILD)/ght_top)/reset_arcs_$(1).rpt > $(BUILD)/ght_top/reset_arcs_$(1).log 2>&1 \
	  || { tail -5 $(BUILD)/ght_top/reset_arcs_$(1).log; exit 1; }
endef

.PHONY: reset-arcs
reset-arcs: final
	grep -v '^set_driving_cell' $(call ORFS_RESULTS,ght_top)/6_final.sdc > $(call ORFS_RESULTS,ght_top)/arcs.sdc
	$(call reset_arcs,slow,WC)
	$(call reset_arcs,typical,TC)
	$(call reset_arcs,fast,BC)
	cat $(BUILD)/ght_top/reset_arcs_*.rpt | tee $(BUILD)/ght_top/reset_arcs.rpt

# tdo PIN TO PIN
# The time after the falling edge of tck at which tdo changes, at each corner, one corner a session,
# from the routed top with no driving cell on tck (flow/common/tdo_timing.tcl).
define tdo_timing
	$(call ORFS,ght_top) run RUN_SCRIPT=$(abspath flow/common/tdo_timing.tcl) RUN_LOG_NAME_STEM=tdo_timing_$(1) \
	  CORNERS= CORNER=$(2) TDO_CORNER=$(1) TDO_SPEF=$(abspath $(BUILD)/ght_top/final.spef) \
	  TDO_REPORT=$(abspath $(BUILD)/ght_top)/tdo_timing_$(1).rpt > $(BUILD)/ght_top/tdo_timing_$(1).log 2>&1 \
	  || { tail -5 $(BUILD)/ght_top/tdo_timing_$(1).log; exit 1; }
endef

.PHONY: tdo-timing
tdo-timing: final
	grep -v '^set_driving_cell' $(call ORFS_RESULTS,ght_top)/6_final.sdc > $(call ORFS_RESULTS,ght_top)/arcs.sdc
	$(call tdo_timing,slow,WC)
	$(call tdo_timing,typical,TC)
	$(call tdo_timing,fast,BC)
	cat $(BUILD)/ght_top/tdo_timing_*.rpt | tee $(BUILD)/ght_top/tdo_timing.rpt

# EARLIER RELEASES
# Each release is rebuilt from its own commit's sources, in a folder of its own below BUILD, and its
# final netlists and DEF files must have the digests that its run record gives. Release 1.1 is
# release 1.0's layout with ECO 1, whose patches and script are kept in eco/eco1 and applied there.
RELEASE_COMMIT_1.0 := 08053ff
RELEASE_COMMIT_1.1 := 35435f4
RELEASE_TARGETS_1.0 := final
RELEASE_TARGETS_1.1 := final eco1
RELEASE_DIGESTS_1.0 := ght_slice/final.v:84b91b9877a7 ght_slice/final.def:d978330a6a25 \
  ght_top/final.v:353a9eccf8d9 ght_top/final.def:d88375add2cb
RELEASE_DIGESTS_1.1 := $(RELEASE_DIGESTS_1.0) ght_top_eco1/final.v:91ad7567647b ght_top_eco1/final.def:0c4562c758eb

.PHONY: release-1.0 release-1.1
release-1.0 release-1.1: release-%:
	rm -rf $(BUILD)/release-$*/src && mkdir -p $(BUILD)/release-$*/src $(BUILD)/release-$*/build
	git archive $(RELEASE_COMMIT_$*) | tar -x -C $(BUILD)/release-$*/src
	ln -sfn $(abspath $(BUILD)/release-$*/build) $(BUILD)/release-$*/src/build
	$(MAKE) --no-print-directory -C $(BUILD)/release-$*/src $(RELEASE_TARGETS_$*) BUILD=build THREADS=$(THREADS)
	status=0; for entry in $(RELEASE_DIGESTS_$*); do \
	  file=$${entry%%:*}; want=$${entry##*:}; \
	  got=$$(sha256sum $(BUILD)/release-$*/build/$$file | cut -c1-12); \
	  if [ "$$got" = "$$want" ]; then echo "release $* $$file $$got PASS"; \
	  else echo "release $* $$file $$got, expected $$want FAIL"; status=1; fi; \
	done; exit $$status

# SIGN-OFF
# The slice is judged whole first, then the top, then the project's own checks on the same layouts.
# Every part runs even after another has failed, and the target fails if any did. SIGNOFF_ARGS adds
# flags to both runs, such as --release or --record.
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_ARGS ?=
.PHONY: signoff own-checks
signoff: final
	status=0; \
	signoff run signoff/ght_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/ght_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

own-checks:
	status=0; \
	python3 scripts/chain_report.py || status=1; \
	scripts/scan_shift.sh --final || status=1; \
	scripts/flat_timing.sh || status=1; \
	scripts/bist_sim.sh --final --four-state || status=1; \
	scripts/bist_sim.sh --final || status=1; \
	scripts/four_state.sh --netlist $(BUILD)/ght_top/final.v $(BUILD)/ght_slice/final.v || status=1; \
	python3 scripts/slvt_share.py $(BUILD)/ght_top/final.def $(BUILD)/ght_slice/final.def || status=1; \
	python3 scripts/bump_points.py --check signoff/ght_top.toml || status=1; \
	scripts/sweep_tracked_lines.sh || status=1; \
	python3 scripts/check_floorplan.py ght_slice --build $(BUILD)/ght_slice --config flow/ght_slice/config.mk $(SCAN_ARGS_ght_slice) || status=1; \
	python3 scripts/check_floorplan.py ght_top --build $(BUILD)/ght_top --config flow/ght_top/config.mk $(SCAN_ARGS_ght_top) || status=1; \
	$(MAKE) --no-print-directory reset-arcs || status=1; \
	python3 scripts/hold_classes.py --build $(BUILD) --out $(BUILD)/reports/hold_classes || status=1; \
	exit $$status

# HOLD BUFFERS BY PATH CLASS
# Each level's hold buffers, classed by the path of their worst hold check, with the terms of each
# class's hold requirement (scripts/hold_classes.py), on the routed layouts.
.PHONY: hold-classes
hold-classes: final
	python3 scripts/hold_classes.py --build $(BUILD) --out $(BUILD)/reports/hold_classes

# INGRESS BENCH
# The testbench of the link ingress and the slice ports runs its sweep THREADS runs at a time.
.PHONY: ingress-bench
ingress-bench:
	INGRESS_BENCH_OUT=$(BUILD)/ingress_bench INGRESS_BENCH_JOBS=$(THREADS) scripts/ingress_bench.sh

# CI
# Every part runs in a make of its own below BUILD/ci, side by side with the others, and records its
# verdict and time. make -k lets the other parts finish after a failure, so that each is reported.
# The flow's own steps are independent targets of its makefile, so they are always made with -j 1.
include tools/equiv.mk

# The bench parts run the bench and coverage; the mutation check, which repeats the bench about fifty
# times at each level, runs in parts of its own with more threads.
CI_FUNCTION_CHECKS = lock,design,bench,coverage
CI_MUTANT_CHECKS = mutants
CI_JOBS ?= 6
CI_THREADS ?= 2
CI_BENCH_THREADS ?= 3
CI_MUTANT_THREADS ?= 4
CI_PARTS := bench-ght_top bench-ght_slice ingress-bench mutants-ght_top mutants-ght_slice early-ght_top early-ght_slice \
  equiv-ght_slice checks-ght_slice floorplan-ght_slice
CI_RESULTS = $(BUILD)/results
CI_ORFS_RESULTS = $(call ORFS_RESULTS,ght_slice)

.PHONY: ci $(addprefix ci-,$(CI_PARTS)) ci-gplace-ght_slice
ci:
	rm -rf $(BUILD)/ci/results && mkdir -p $(BUILD)/ci/results
	@echo "ci: $(CI_JOBS) jobs of $(CI_THREADS) threads ($(CI_BENCH_THREADS) for the bench, $(CI_MUTANT_THREADS) for mutants), function checks $(CI_FUNCTION_CHECKS),$(CI_MUTANT_CHECKS)"
	$(MAKE) --no-print-directory -k -j $(CI_JOBS) --output-sync=target BUILD=$(BUILD)/ci THREADS=$(CI_THREADS) \
	  $(addprefix ci-,$(CI_PARTS)) || true
	@echo; passed=0; failed=0; \
	  for part in gplace-ght_slice $(CI_PARTS); do \
	    if grep -q ' PASS ' $(BUILD)/ci/results/$$part 2>/dev/null; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); fi; \
	    cat $(BUILD)/ci/results/$$part 2>/dev/null || printf '%-22s not run\n' $$part; \
	  done; \
	  echo "ci: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# Runs a part with its output in BUILD/logs, and records PASS or FAIL with the wall time.
# $(1) part, $(2) commands
define ci_part
	@mkdir -p $(BUILD)/logs $(CI_RESULTS); start=$$(date +%s); status=PASS; \
	  { $(2); } > $(BUILD)/logs/$(1).log 2>&1 || status=FAIL; \
	  printf '%-22s %s %4d s  %s\n' $(1) $$status $$(( $$(date +%s) - start )) $(BUILD)/logs/$(1).log \
	    | tee $(CI_RESULTS)/$(1); \
	  if [ $$status = FAIL ]; then tail -n 25 $(BUILD)/logs/$(1).log; exit 1; fi
endef

# FUNCTION
ci-bench-ght_top:
	$(call ci_part,bench-ght_top,signoff run signoff/ght_top.toml --only $(CI_FUNCTION_CHECKS) \
	  --out $(BUILD)/signoff_top_bench -j $(CI_BENCH_THREADS))

ci-bench-ght_slice:
	$(call ci_part,bench-ght_slice,signoff run signoff/ght_slice.toml --only $(CI_FUNCTION_CHECKS) \
	  --out $(BUILD)/signoff_slice_bench -j $(CI_BENCH_THREADS))

ci-ingress-bench:
	$(call ci_part,ingress-bench,$(MAKE) --no-print-directory ingress-bench)

ci-mutants-ght_top:
	$(call ci_part,mutants-ght_top,signoff run signoff/ght_top.toml --only $(CI_MUTANT_CHECKS) \
	  --out $(BUILD)/signoff_top_mutants -j $(CI_MUTANT_THREADS))

ci-mutants-ght_slice:
	$(call ci_part,mutants-ght_slice,signoff run signoff/ght_slice.toml --only $(CI_MUTANT_CHECKS) \
	  --out $(BUILD)/signoff_slice_mutants -j $(CI_MUTANT_THREADS))

# TOP
# The top's early run times the paths into and out of the slices against views of the globally
# placed slice.
ci-early-ght_top: ci-gplace-ght_slice
	$(call ci_part,early-ght_top,$(MAKE) --no-print-directory -j 1 synth-ght_top views-gplace-ght_slice \
	  && signoff run signoff/ght_top.toml --early $(BUILD)/ght_top/synth.v --out $(BUILD)/signoff_top_early \
	    -D slice_views=$(BUILD)/ght_slice/views_gplace/ght_slice -j $(THREADS))

.PHONY: views-gplace-ght_slice
views-gplace-ght_slice:
	$(call slice_views,3_3_place_gp,,0,$(BUILD)/ght_slice/views_gplace)

# SLICE THROUGH GLOBAL PLACEMENT
# Global placement ends with the scan stitch hook. Its database is written out as DEF for the early
# sign-off run and as Verilog for the equivalence proof.
ci-gplace-ght_slice:
	$(call ci_part,gplace-ght_slice,$(MAKE) --no-print-directory -j 1 floorplan-ght_slice \
	  && $(call ORFS,ght_slice) -j 1 do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	  && $(call ORFS,ght_slice) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=gplace_def \
	    ODB_FILE=$(abspath $(CI_ORFS_RESULTS))/3_3_place_gp.odb DEF_FILE=$(abspath $(BUILD)/ght_slice/gplace.def) \
	  && $(call ORFS,ght_slice) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_verilog.tcl RUN_LOG_NAME_STEM=gplace_verilog \
	    ODB_FILE=$(abspath $(CI_ORFS_RESULTS))/3_3_place_gp.odb VERILOG_FILE=$(abspath $(BUILD)/ght_slice/gplace.v))

ci-checks-ght_slice: ci-gplace-ght_slice
	$(call ci_part,checks-ght_slice,$(call ORFS,ght_slice) run RUN_SCRIPT=$(abspath flow/common/ci_checks.tcl) \
	  RUN_LOG_NAME_STEM=ci_checks STAGE_ODB=3_3_place_gp.odb STAGE_SDC=2_floorplan.sdc \
	  CHECK_SDC=$(abspath $(SDC_ght_slice)))

ci-equiv-ght_slice: ci-gplace-ght_slice
	$(call ci_part,equiv-ght_slice,$(MAKE) --no-print-directory -j 1 equiv-ght_slice)

.PHONY: equiv-ght_slice
equiv-ght_slice:
	$(call equiv_run,ght_slice,$(abspath $(BUILD)/ght_slice/gplace.v),clk,$(or $(realpath $(BUILD)/ght_slice),$(error $(BUILD)/ght_slice does not exist))/equiv)

ci-early-ght_slice: ci-gplace-ght_slice
	$(call ci_part,early-ght_slice,signoff run signoff/ght_slice.toml --early $(BUILD)/ght_slice/gplace.def \
	  --out $(BUILD)/signoff_slice_early -j $(THREADS))

# The keep-out rule of the floorplan check holds for legal rows only, so the check reads the slice
# after detailed placement, which the flow's next two steps give.
ci-floorplan-ght_slice: ci-gplace-ght_slice
	$(call ci_part,floorplan-ght_slice,$(call ORFS,ght_slice) -j 1 do-3_4_place_resized do-3_5_place_dp \
	  && $(call ORFS,ght_slice) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=dplace_def \
	    ODB_FILE=$(abspath $(CI_ORFS_RESULTS))/3_5_place_dp.odb DEF_FILE=$(abspath $(BUILD)/ght_slice/dplace.def) \
	  && python3 scripts/check_floorplan.py ght_slice --build $(BUILD)/ght_slice --config flow/ght_slice/config.mk \
	    --def-file $(BUILD)/ght_slice/dplace.def $(SCAN_ARGS_ght_slice))
