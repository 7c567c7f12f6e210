# EQUIVALENCE
# A layout netlist is proved against the RTL. The proof runs in a real folder, because the checker
# refuses paths through symbolic links (build may be one), and reads its inputs from the folder below.
EQUIV_LIBS = $(CELL_LIBS) $(wildcard $(LIB_DIR)/asap7sc7p5t_*_SLVT_SS_*.lib*) $(MACRO_LIBS)
EQUIV_REMOVED_PORTS := scan_out
EQUIV_CONSTANTS := scan_en=0
EQUIV_PHYSICAL_CELLS := TAPCELL_* FILLER* DECAP*
EQUIV_BUDGET ?= 900

# $(1) level, $(2) netlist, $(3) clocks, $(4) working folder, which must exist
define equiv_run
	rm -rf $(4)/in && mkdir -p $(4)/in
	$(subst /synth.tcl,/equiv_synth.tcl,$(call synth_run,$(1),$(4)/in))
	cmp $(4)/in/synth.v $(BUILD)/$(1)/synth.v
	$(SYNTH_EXE) ref --top $(1) $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --blackbox ,$(SYNTH_BLACKBOXES_$(1))) \
	  --remove-port $(EQUIV_REMOVED_PORTS) --findings $(4)/in/findings.txt -o $(4)/in/ref.v $(RTL_$(1)) \
	  > $(4)/in/ref.log 2>&1 || { tail -20 $(4)/in/ref.log; exit 1; }
	python3 $(TOOLS_DIR)/equiv_job.py --top $(1) --netlist $(2) --folder $(4) --findings in/findings.txt \
	  --hints in/hints --remove-port $(EQUIV_REMOVED_PORTS) --drop-cells $(EQUIV_PHYSICAL_CELLS) \
	  --lib $(EQUIV_LIBS) --clock $(3) --constant $(EQUIV_CONSTANTS) --threads $(THREADS) --budget $(EQUIV_BUDGET)
	cd $(4) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	grep -o 'Verdict: .*' $(4)/run.log | cut -c1-160
endef
