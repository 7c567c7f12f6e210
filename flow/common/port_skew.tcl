# PORT REGISTER SKEW
# Sign-off holds the registers on port paths to the larger of 5% of the period and 30 ps from the
# mean clock arrival of all registers of their clock, at every corner. Ports without a budget
# (PORT_SKEW_EXCLUDE) are left out: scan ports, which the functional modes hold still, and
# asynchronous resets.
# The arrivals are measured as sign-off's SDC helper measures them.
if { [info commands ::clock_arrival::sinks] == "" && [info commands ::clock_arrival::measure] == "" } {
  source /opt/signoff/sdc.tcl
}

# {corner {pin latency}} of the registers of a clock, from whichever form of the helper is loaded.
proc register_latencies { clock_name } {
  if { [info commands ::clock_arrival::sinks] != "" } {
    return [falling_edge_latencies $clock_name [::clock_arrival::sinks $clock_name]]
  }
  lassign [::clock_arrival::measure $clock_name] name pins means
  set found [dict create]
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict set found $corner $pin [sta::time_sta_ui $time]
    }
  }
  return $found
}

# The helper's sinks are the rising-edge registers only, while sign-off counts the falling-edge ones
# too (the tdo flop). They are added here, midway between early and late, from the falling edge.
proc falling_edge_latencies { clock_name found } {
  if { ![info exists ::clock_tree_built] || !$::clock_tree_built } {
    return $found
  }
  set clock [lindex [get_clocks $clock_name] 0]
  set fall [sta::time_sta_ui [lindex [$clock waveform] 1]]
  foreach pin [all_registers -fall_clock $clock -edge_triggered -clock_pins] {
    foreach scene [sta::scenes] {
      set corner [$scene name]
      with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
      foreach head [list "([get_name $clock] v) r " "([get_name $clock] v) f "] {
        set at [string first $head $text]
        if { $at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2 } {
          dict set found $corner $pin [expr { ($early + $late) / 2 - $fall }]
          break
        }
      }
    }
  }
  return $found
}

proc cone_registers { block bterm } {
  set registers [dict create]
  set seen [dict create]
  set nets [list [$bterm getNet]]
  set forward [expr { [$bterm getIoType] == "INPUT" }]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    if { $net == "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if { $forward == [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isBlock] || [$iterm isClocked] } {
        continue
      }
      if { [$master isSequential] && ![string match ICG* [$master getName]] } {
        dict set registers [string map {\\ {}} [$inst getName]] 1
        continue
      }
      foreach other [$inst getITerms] {
        if { $forward ? [$other isOutputSignal] : [$other isInputSignal] } {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return [dict keys $registers]
}

# One line a clock and corner, for each named clock that the design has.
proc port_skew_lines { clock_names } {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set port_registers [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [$bterm getSigType] in {POWER GROUND} || $name in $clock_ports } {
      continue
    }
    set excluded 0
    foreach pattern $::env(PORT_SKEW_EXCLUDE) {
      if { [string match $pattern $name] } {
        set excluded 1
      }
    }
    if { $excluded } {
      continue
    }
    foreach register [cone_registers $block $bterm] {
      dict set port_registers $register 1
    }
  }

  set lines {}
  foreach clock_name $clock_names {
    if { [llength [get_clocks -quiet $clock_name]] == 0 } {
      continue
    }
    set period [get_property [get_clocks $clock_name] period]
    set limit [expr { max(0.05 * $period, 30.0) }]
    dict for {corner pins} [register_latencies $clock_name] {
      set latencies [dict values $pins]
      set mean [expr { [tcl::mathop::+ {*}$latencies] / [llength $latencies] }]
      set worst 0.0
      set worst_pin ""
      set count 0
      dict for {pin latency} $pins {
        set inst_name [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
        if { ![dict exists $port_registers $inst_name] } {
          continue
        }
        incr count
        if { abs($latency - $mean) > $worst } {
          set worst [expr { abs($latency - $mean) }]
          set worst_pin [get_full_name $pin]
        }
      }
      lappend lines [format "port_skew %s %s registers %d of %d latency %.1f to %.1f mean %.1f port_worst %.1f (%s) limit %.1f %s" \
        $clock_name $corner $count [llength $latencies] [tcl::mathfunc::min {*}$latencies] \
        [tcl::mathfunc::max {*}$latencies] $mean $worst $worst_pin $limit [expr { $worst <= $limit ? "met" : "MISSED" }]]
    }
  }
  return $lines
}
