# CLOCK BALANCE BETWEEN THE TOP AND THE SLICES
# Measures the top's registers against the slices' registers at every corner: the clock-tree stage
# balances by it (flow/ght_top/cts_repair.tcl) and the stage reports give it on routed wires
# (flow/common/report_stage.tcl). The slices' registers are not in the top's layout; their mean is a
# slice clock pin's arrival here plus the slices' own latency behind the pin, which the slice's views
# give for a list of input slews. Those views drive the pin by a slew alone, so the slew inside the
# slice comes out a little larger than under the top's real driver: on release 1.3's layouts this
# measure put the slices 1.5 to 1.9 ps (SS) and about 1 ps (FF) later than flat timing found them.

# The slices' own mean latency behind their clock pin at the slew SLEW (ps), by linear interpolation in
# the table of the slice's views for CORNER (lines "slew latency"). A slew outside the table stops the
# stage. Returns 0 where the views were written before the slice's tree (all latencies 0).
proc slice_latency { corner slew } {
  set path $::env(SLICE_VIEWS_DIR)/ght_slice_$corner.latency
  set handle [open $path r]
  set table {}
  foreach line [split [string trim [read $handle]] "\n"] {
    if { [scan $line "%f %f" table_slew latency] != 2 } {
      utl::error FLW 883 "unreadable line '$line' in $path"
    }
    lappend table [list $table_slew $latency]
  }
  close $handle
  set table [lsort -real -index 0 $table]
  if { [llength $table] < 2 } {
    utl::error FLW 884 "$path gives fewer than two slews"
  }
  if { [tcl::mathfunc::max {*}[lmap row $table { lindex $row 1 }]] <= 0 } {
    return 0
  }
  if { $slew < [lindex $table 0 0] || $slew > [lindex $table end 0] } {
    utl::error FLW 885 [format "slew %.1f ps at a slice clock pin at %s lies outside %s (%g to %g ps)" \
      $slew $corner $path [lindex $table 0 0] [lindex $table end 0]]
  }
  foreach low [lrange $table 0 end-1] high [lrange $table 1 end] {
    lassign $low slew0 latency0
    lassign $high slew1 latency1
    if { $slew <= $slew1 } {
      return [expr { $latency0 + ($latency1 - $latency0) * ($slew - $slew0) / ($slew1 - $slew0) }]
    }
  }
}

# {corner {top slices}}: the mean arrival (ps, midway between early and late) at the top's registers and
# at the slices' registers at each corner of CORNERS, with the slices' clock pins PINS. A slice's
# registers lie its clock pin's arrival plus the slice's latency at the pin's slew. Empty where the
# views give no latency. Parasitics are estimated from placement unless ESTIMATE is 0.
proc clock_balance { clock pins { estimate 1 } } {
  if { $estimate } {
    estimate_parasitics -placement
  }
  set found [dict create]
  set sinks [::clock_arrival::sinks $clock]
  foreach corner $::env(CORNERS) {
    set top [::clock_arrival::mean [dict get $sinks $corner]]
    set times {}
    foreach pin_name $pins {
      set pin [get_pins $pin_name]
      with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
      if { ![regexp "\\($clock \\^\\) r (-?\[0-9\]\[0-9.\]*):(-?\[0-9\]\[0-9.\]*)" $text -> early late] } {
        utl::error FLW 873 "no arrival of $clock at $pin_name at $corner"
      }
      with_output_to_variable text { report_slews -scenes $corner $pin }
      if { ![regexp {\^ (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text -> slew_early slew_late] } {
        utl::error FLW 886 "no rising slew at $pin_name at $corner"
      }
      set latency [slice_latency $corner [expr { ($slew_early + $slew_late) / 2 }]]
      if { $latency <= 0 } {
        return {}
      }
      lappend times [expr { ($early + $late) / 2 + $latency }]
    }
    dict set found $corner [list $top [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]]
  }
  return $found
}

# The gaps (slices minus top, ps) of a balance, their largest size and their centre.
proc balance_gaps { balance } {
  return [lmap {corner means} $balance { expr { [lindex $means 1] - [lindex $means 0] } }]
}
proc balance_cost { balance } {
  return [tcl::mathfunc::max {*}[lmap gap [balance_gaps $balance] { expr { abs($gap) } }]]
}
proc balance_centre { balance } {
  set gaps [balance_gaps $balance]
  return [expr { ([tcl::mathfunc::max {*}$gaps] + [tcl::mathfunc::min {*}$gaps]) / 2 }]
}
proc balance_line { balance } {
  return [join [lmap {corner means} $balance { format "%s top %.1f, slices %.1f, gap %.1f ps" $corner \
    {*}$means [expr { [lindex $means 1] - [lindex $means 0] }] }] "; "]
}

