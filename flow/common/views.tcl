source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built $::env(VIEWS_TREE)
load_design $::env(VIEWS_ODB) $::env(VIEWS_SDC)
set dir $::env(VIEWS_DIR)
set name $::env(DESIGN_NAME)
file mkdir $dir

# TIMING VIEW
# One corner is loaded in each session: with several, every view takes the slow clock-to-output. The
# SDC has no driving cell, which the model would otherwise count into every arc.
if { $::env(VIEWS_SPEF) != "" } {
  read_spef $::env(VIEWS_SPEF)
  read_sdc $::env(RESULTS_DIR)/$::env(VIEWS_SDC)
} else {
  estimate_parasitics -placement
}
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $name $dir/${name}_$::env(VIEWS_CORNER).lib

# CLOCK LATENCY
# The mean arrival of clk at the block's registers behind its clock pin, in ps, which the level above
# balances its own registers against: one line "slew latency" for each input slew of VIEWS_CLOCK_SLEWS
# (ps), from which the level above takes the latency at the slew that its tree gives the pin. The pin
# gets no driving cell: the level above counts that cell's delay in its arrival at the pin already, and
# a BUFx12 counted here too put release 1.3's slices 4.9 ps (SS) and 2.3 ps (FF) later than flat timing
# found them. All latencies are 0 before the tree, as the view then takes the clock as ideal.
set handle [open $dir/${name}_$::env(VIEWS_CORNER).latency w]
foreach slew $::env(VIEWS_CLOCK_SLEWS) {
  set_input_transition $slew [get_ports clk]
  puts $handle [format "%g %.1f" $slew [mean_clock_arrival clk]]
}
close $handle

# ABSTRACT
# The level above routes no signal over the block: its signal layers are blocked in full, and the
# supply straps above them stay as drawn.
if { $::env(VIEWS_LEF) } {
  write_abstract_lef -bloat_occupied_layers $dir/$name.raw.lef
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set box [format "%.3f %.3f %.3f %.3f" [expr { [$die xMin] / double($dbu) }] [expr { [$die yMin] / double($dbu) }] \
    [expr { [$die xMax] / double($dbu) }] [expr { [$die yMax] / double($dbu) }]]
  set obstruction "  OBS\n"
  foreach layer $::env(VIEWS_BLOCKED_LAYERS) {
    append obstruction "    LAYER $layer ;\n      RECT $box ;\n"
  }
  set handle [open $dir/$name.raw.lef r]
  set text [read $handle]
  close $handle
  regsub {  OBS\n.*?  END\n} $text "${obstruction}  END\n" text
  set handle [open $dir/$name.lef w]
  puts -nonewline $handle $text
  close $handle
}
