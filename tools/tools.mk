# TOOL COMMANDS
SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck
VIEW_EXE ?= openroad

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# SYNTHESIS
# The script takes its inputs from the environment, so that it stays the same for every level.
# $(1) level, $(2) absolute output folder
define synth_run
	cd $(2) && SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_FILES="$(abspath $(RTL_$(1)))" \
	  SYNTH_SDC=$(abspath $(SDC_$(1))) SYNTH_SDC_DIR=/opt/signoff SYNTH_LIBS="$(SYNTH_LIBS)" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  SYNTH_THREADS=$(THREADS) SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$(1))" \
	  $(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl > $(2)/synth.log 2>&1 || { tail -30 $(2)/synth.log; exit 1; }
	grep -E '\[(FLOW-040|FLOW-042|SEQ-011)\]' $(2)/synth.log || true
endef

# PLACE AND ROUTE
# The flow scripts run in the place-and-route tool; layout pictures come from OpenROAD,
# because the place-and-route tool draws none.
# The hold repair on extracted wires after detailed routing is a command of the place-and-route tool's
# own, so its hook lives here; POST_ROUTE_HOLD_REPAIR in a level's settings turns it on.
FLOW_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE) PNR_SETTINGS_TCL=$(TOOLS_DIR)/pnr_settings.tcl \
  POST_DETAIL_ROUTE_TCL=$(TOOLS_DIR)/post_route_repair.tcl

tool-versions:
	@$(SYNTH_EXE) --version
	@$(PNR_EXE) -version
	@$(SIM_EXE) --version 2>/dev/null | head -1 || true
	@$(EQUIV_EXE) --version 2>/dev/null | head -1 || true

.PHONY: tool-versions
