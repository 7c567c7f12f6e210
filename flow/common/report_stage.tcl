source $::env(SCRIPTS_DIR)/load.tcl
set parasitics $::env(STAGE_PARASITICS)
set ::clock_tree_built $::env(STAGE_TREE)
load_design $::env(STAGE_ODB) $::env(STAGE_SDC)
if { $::env(STAGE_DEF) != "" } {
  write_def $::env(STAGE_DEF)
}

# PARASITICS
# Each corner reads the extracted parasitics on its own; read once, the fast corner's hold is off.
set corners [expr { [env_var_exists_and_non_empty CORNERS] ? $::env(CORNERS) : {} }]
if { $parasitics == "placement" } {
  estimate_parasitics -placement
} elseif { $parasitics == "extracted" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(STAGE_SPEF)
}
if { $parasitics == "extracted" || $parasitics == "spef" } {
  foreach corner $corners {
    read_spef -corner $corner $::env(STAGE_SPEF)
  }
}

# TIMING
set report [open $::env(STAGE_REPORT) w]
puts $report "design [[ord::get_db_block] getName], stage $::env(STAGE_NAME), parasitics $parasitics"
puts $report "wns [sta::worst_slack -max] tns [sta::total_negative_slack -max]"
foreach corner $corners {
  puts $report [format "corner %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $report
report_design_area >> $::env(STAGE_REPORT)
report_tns >> $::env(STAGE_REPORT)
report_wns >> $::env(STAGE_REPORT)
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 >> $::env(STAGE_REPORT)

# Register-to-register paths, apart from the port budgets
set report [open $::env(STAGE_REPORT) a]
puts $report "\nREGISTER TO REGISTER"
close $report
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 10 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 \
  >> $::env(STAGE_REPORT)
report_checks -path_delay max -group_path_count 40 -sort_by_slack -format end >> $::env(STAGE_REPORT)

# HOLD
if { $::clock_tree_built } {
  set report [open $::env(STAGE_REPORT) a]
  puts $report "\nHOLD"
  close $report
  report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 >> $::env(STAGE_REPORT)
  report_checks -path_delay min -group_path_count 40 -sort_by_slack -format end >> $::env(STAGE_REPORT)
}

# CLOCK TREE
if { $::clock_tree_built } {
  source [file join [file dirname [info script]] port_skew.tcl]
  set report [open $::env(STAGE_REPORT) a]
  puts $report "\nCLOCK TREE"
  puts $report [join [port_skew_lines {clk pclk tck}] "\n"]
  close $report
  report_clock_skew >> $::env(STAGE_REPORT)
  # At the top, the balance of its registers against the slices' (flow/ght_top/clock_balance.tcl) on
  # this stage's parasitics, which the clock-tree stage set on estimated wires.
  if { [info exists ::env(SLICE_VIEWS_DIR)] } {
    source [file join [file dirname [info script]] .. ght_top clock_balance.tcl]
    set pins [lmap cell [get_cells -filter "ref_name == ght_slice" *] { string cat [get_full_name $cell] /clk }]
    set balance [clock_balance clk $pins 0]
    set report [open $::env(STAGE_REPORT) a]
    foreach {corner means} $balance gap [balance_gaps $balance] {
      puts $report [format "balance %s top %.1f slices %.1f gap %.1f" $corner {*}$means $gap]
    }
    close $report
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(STAGE_REPORT)
}

# THRESHOLD MIX
set counts [dict create L 0 R 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master] } {
    dict incr counts $vt
    incr total
  }
}
set report [open $::env(STAGE_REPORT) a]
puts $report "cells $total lvt [dict get $counts L] rvt [dict get $counts R] slvt [dict get $counts SL]\
  slvt_share [format %.3f [expr { double([dict get $counts SL]) / max($total, 1) }]]"
close $report
