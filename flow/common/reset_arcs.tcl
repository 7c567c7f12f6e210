source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 6_final.odb arcs.sdc
read_spef $::env(ARCS_SPEF)
set_propagated_clock [all_clocks]

# ARCS
# Each reset port's fall must reach its gated outputs within the bound of the constraints. A missing
# arc or a negative slack fails the check.
set arcs {
  rst_n link0_req_ready rst_n link1_req_ready rst_n mem_cpl_ready
  rst_n link0_rsp_valid rst_n link1_rsp_valid rst_n mem_req_valid
  presetn pready
}
set report [open $::env(ARCS_REPORT) w]
set failed 0
foreach {from to} $arcs {
  set path [lindex [find_timing_paths -fall_from [get_ports $from] -to [get_ports $to] -path_delay max] 0]
  if { $path == "" } {
    puts $report "$::env(ARCS_CORNER) $from $to no path FAIL"
    incr failed
    continue
  }
  set slack [sta::time_sta_ui [$path slack]]
  set verdict [expr { $slack >= 0 ? "met" : "FAIL" }]
  if { $slack < 0 } {
    incr failed
  }
  puts $report [format "%s %s %s delay %.1f bound %.1f slack %.1f %s" $::env(ARCS_CORNER) $from $to \
    [sta::time_sta_ui [$path arrival]] [sta::time_sta_ui [$path required]] $slack $verdict]
}
close $report
if { $failed > 0 } {
  error "$failed reset arcs fail at $::env(ARCS_CORNER)"
}
