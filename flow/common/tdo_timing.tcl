source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 6_final.odb arcs.sdc
read_spef $::env(TDO_SPEF)
set_propagated_clock [all_clocks]

# tdo PIN TO PIN
# The time after the falling edge of tck at the tck pin at which tdo changes at its pin, for the chip's
# tck distribution (doc/integration.rst, section tdo timing): the earliest change over the early
# (derated) delays and the valid time over the late ones, with no driving cell on tck and the
# constraints' 5 fF on tdo, one corner a session. A missing path fails.
set fall [sta::time_sta_ui [lindex [[lindex [get_clocks tck] 0] waveform] 1]]
set report [open $::env(TDO_REPORT) w]
foreach {delay word} {min earliest max valid} {
  set path [lindex [find_timing_paths -to [get_ports tdo] -path_delay $delay] 0]
  if { $path == "" } {
    close $report
    error "no $delay path to tdo at $::env(TDO_CORNER)"
  }
  puts $report [format "%s tdo %s %.1f ps after the fall of tck, from %s" $::env(TDO_CORNER) $word \
    [expr { [sta::time_sta_ui [$path arrival]] - $fall }] [get_full_name [$path startpoint]]]
}
close $report
