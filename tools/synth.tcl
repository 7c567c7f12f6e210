set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# REGISTERS AND CLOCK GATES
# Registers keep their names and polarity, so that the scan swap, the chain report and the
# equivalence check all see the registers of the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE)

# HIERARCHY
# Logic is optimised over module borders, and every cell is then named by the module that it serves,
# so that the floorplan can hold modules to regions.
set_keep_hierarchy -all -across

# DESIGN
set rtl_args [list -top $top]
foreach module [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}] {
  lappend rtl_args -blackbox $module
}
read_rtl {*}$rtl_args {*}$::env(SYNTH_FILES)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT)

# REPORTS
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_stat.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 10 > $out/synth_paths.txt
write_netlist -flat -paths $out/synth.v
