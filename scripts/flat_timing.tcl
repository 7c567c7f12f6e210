# SESSION SETTINGS
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set lib_dir $::env(FLAT_LIB_DIR)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
file mkdir $out

# LIBERTY
# One corner a session. The register files have a typical view only, which serves every corner.
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach pattern [list AO_${vt}_${corner_tag}_nldm_211120.lib.gz INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz \
                     OA_${vt}_${corner_tag}_nldm_211120.lib.gz SIMPLE_${vt}_${corner_tag}_nldm_211120.lib.gz \
                     SEQ_${vt}_${corner_tag}_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$pattern
  }
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# NETLISTS AND PARASITICS
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design ght_top
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}

# CONSTRAINTS
# The port budgets are taken against the propagated tree, as after clock tree synthesis in the flow.
set ::clock_tree_built 1
read_sdc $::env(FLAT_MODE_SDC)
read_sdc $::env(FLAT_COMMON_SDC)
set_propagated_clock [all_clocks]

# The top's SDC derates only the ingress register files. The slices' pending tables have the same
# typical-only view, so they take the slice SDC's 10% here too.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# REPORTS
# Setup and hold are judged at every corner, like the sign-off's timing.
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set boundary [get_pins -filter "name != clk" [lmap slice $slices { string cat $slice /* }]]
foreach {check delay} {setup max hold min} {
  set prefix $out/${mode}_${corner}_$check
  report_checks -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -slack_max 0 -digits 1 > $prefix.violators.rpt
  report_checks -path_delay $delay -group_path_count 5 -fields {slew cap fanout} -digits 1 > $prefix.worst.rpt
  report_checks -path_delay $delay -to [get_ports tdo] -fields {slew cap} -digits 1 > $prefix.tdo.rpt
  report_checks -path_delay $delay -to [get_ports tdo] -format end > $prefix.tdo_end.rpt
  # Paths through the slice pins. The clock pin carries no data, so it is left out.
  report_checks -path_delay $delay -through $boundary -group_path_count 3 -fields {slew cap fanout} -digits 1 \
    > $prefix.boundary.rpt
  report_checks -path_delay $delay -through $boundary -format end -group_path_count 1 > $prefix.boundary_end.rpt
  # scan_en and the lockup latches, where shift times them
  if { $mode eq "shift" } {
    report_checks -path_delay $delay -from [get_ports scan_en] -digits 1 > $prefix.scan_en.rpt
    report_checks -path_delay $delay -from [get_cells scan_lockup_*] -digits 1 > $prefix.lockup.rpt
  }
}

# Port budgets count from the register nearest the mean arrival, which here includes the slices' registers.
set reference [lindex [at_mean_arrival clk] end]
set summary [open $out/${mode}_$corner.summary w]
puts $summary "reference [get_full_name $reference]"
close $summary
report_worst_slack -max -digits 1 >> $out/${mode}_$corner.summary
report_worst_slack -min -digits 1 >> $out/${mode}_$corner.summary

# CLOCK BALANCE
# The mean arrival of each clock at the top's registers and at each slice's, midway between early and late.
set balance [open $out/${mode}_$corner.balance w]
foreach clock_name {clk pclk tck} {
  dict for {scene pins} [::clock_arrival::sinks $clock_name] {
    set groups [dict create]
    dict for {pin time} $pins {
      set group top
      regexp {^(u_slice\d)/} [get_full_name $pin] -> group
      dict lappend groups $group $time
    }
    dict lappend groups all {*}[dict values $pins]
    dict for {group times} $groups {
      puts $balance [format "%s %s %d %.2f" $clock_name $group [llength $times] \
        [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]]
    }
  }
}
close $balance
