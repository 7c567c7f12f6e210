source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set dir $::env(ABSTRACT_DIR)
file mkdir $dir

# The top times the slice from its pins: the model takes no driving cell into its arcs.
set_drive 0 [all_inputs]
estimate_parasitics -placement
write_timing_model -library_name ght_slice $dir/ght_slice.lib

# The top routes no signal over a slice: M1 to M6 are blocked in full, and M7 keeps its supply straps.
write_abstract_lef -bloat_occupied_layers $dir/ght_slice.raw.lef
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set box [format "%.3f %.3f %.3f %.3f" [expr { [$die xMin] / double($dbu) }] [expr { [$die yMin] / double($dbu) }] \
  [expr { [$die xMax] / double($dbu) }] [expr { [$die yMax] / double($dbu) }]]
set obstruction "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6} {
  append obstruction "    LAYER $layer ;\n      RECT $box ;\n"
}
set handle [open $dir/ght_slice.raw.lef r]
set text [read $handle]
close $handle
regsub {  OBS\n.*?  END\n} $text "${obstruction}  END\n" text
set handle [open $dir/ght_slice.lef w]
puts -nonewline $handle $text
close $handle
