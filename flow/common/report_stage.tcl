source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_ODB) $::env(STAGE_SDC)
write_def $::env(STAGE_DEF)

# TIMING
set placed [expr { $::env(STAGE_PLACED) == 1 }]
if { $placed } {
  estimate_parasitics -placement
}
set report [open $::env(STAGE_REPORT) w]
puts $report "design [[ord::get_db_block] getName], stage $::env(STAGE_NAME)"
puts $report "wns [sta::worst_slack -max] tns [sta::total_negative_slack -max]"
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

# THRESHOLD MIX
set counts [dict create L 0 R 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt] && ![string match TAPCELL* $master] } {
    dict incr counts $vt
    incr total
  }
}
set report [open $::env(STAGE_REPORT) a]
puts $report "cells $total lvt [dict get $counts L] rvt [dict get $counts R] slvt [dict get $counts SL]\
  slvt_share [format %.3f [expr { double([dict get $counts SL]) / max($total, 1) }]]"
close $report
