# MACRO CLOCK PINS
# Each macro gets a clock buffer of its own beside the leaf buffer of the nearest flop that shared its
# clock net, on the same input. Hung on the leaf itself, the macro's 25 fF pins slowed that leaf by
# about 50 ps. The buffer is MACRO_CLOCK_CELL, or the leaf's own cell where that is not set: a leaf
# cell under the macro's load clocked the macros about 40 ps (FF) after the flops that feed them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_clocks [dict create]
foreach entry $::detached_clock_pins {
  lassign $entry inst_name pin_name flops
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  if { [dict exists $macro_clocks $inst_name] } {
    $iterm connect [dict get $macro_clocks $inst_name]
    continue
  }
  set box [$iterm getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set best_distance -1
  set leaf NULL
  foreach flop_name $flops {
    set flop [$block findInst $flop_name]
    if { $flop == "NULL" } {
      continue
    }
    lassign [$flop getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best_distance >= 0 && $distance >= $best_distance } {
      continue
    }
    foreach clock_pin [$flop getITerms] {
      if { [$clock_pin isClocked] } {
        set best_distance $distance
        set leaf [$clock_pin getNet]
      }
    }
  }
  if { $leaf == "NULL" } {
    utl::error FLW 863 "no leaf net found for $inst_name/$pin_name"
  }

  set leaf_buffer NULL
  foreach candidate [$leaf getITerms] {
    if { [$candidate isOutputSignal] } {
      set leaf_buffer [$candidate getInst]
    }
  }
  set feed [[$leaf_buffer findITerm A] getNet]
  # With MACRO_CLOCK_UP = 1 the macro's buffer hangs one level nearer the root, on the net that feeds
  # the leaf's driver, so that the macro is clocked about one stage ahead of its flops.
  if { [info exists ::env(MACRO_CLOCK_UP)] && $::env(MACRO_CLOCK_UP) == 1 } {
    set driver NULL
    foreach candidate [$feed getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
      }
    }
    if { $driver == "NULL" || ![string match BUF* [[$driver getMaster] getName]] } {
      utl::error FLW 881 "the clock net [$feed getName] above $inst_name is not driven by a buffer"
    }
    set feed [[$driver findITerm A] getNet]
  }
  set master [$leaf_buffer getMaster]
  if { [info exists ::env(MACRO_CLOCK_CELL)] } {
    set master [[ord::get_db] findMaster $::env(MACRO_CLOCK_CELL)]
  }
  set buffer [odb::dbInst_create $block $master "clkbuf_macro_[dict size $macro_clocks]"]
  set clock_net [odb::dbNet_create $block "clknet_macro_[dict size $macro_clocks]"]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $clock_net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  $iterm connect $clock_net
  dict set macro_clocks $inst_name $clock_net
  utl::info FLW 864 "$inst_name clocked by [$buffer getName] ([$master getName]) from [$feed getName],\
    [format %.1f [expr { $best_distance / double($dbu) }]] um from its flop"
}
if { [info exists ::env(EARLY_CLOCK_FLOPS)] } {
  source [file join [file dirname [info script]] tap_clock.tcl]
}
global_connect
detailed_placement

# CONSTRAINTS
# Port delays count from the registers' mean clock arrival once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# scan_en changes only while the clock runs at the shift period, and the shift mode of the sign-off
# times it there. Its setup at the functional period is left out of repair, its hold is kept.
set_false_path -setup -from [get_ports scan_en]

# INPUT HOLD MARGIN
# FLOW_INPUT_HOLD_MARGIN (ps) lowers the minimum input delay of the ports in FLOW_INPUT_HOLD_PORTS for
# the flow alone, so that their hold is repaired that much beyond the sign-off's constraints. The
# lowered delays stay in the SDC that later stages read; sign-off reads the constraints as written.
if { [info exists ::env(FLOW_INPUT_HOLD_MARGIN)] && $::env(FLOW_INPUT_HOLD_MARGIN) != 0 } {
  set margin_ports [get_ports $::env(FLOW_INPUT_HOLD_PORTS)]
  set_input_delay {*}[at_mean_arrival clk] -min [expr { -$::env(FLOW_INPUT_HOLD_MARGIN) }] $margin_ports
  utl::info FLW 865 "minimum input delay -$::env(FLOW_INPUT_HOLD_MARGIN) ps on [llength $margin_ports] ports"
}
estimate_parasitics -placement

# TIMING REPAIR
# With CTS_REPAIR_HOLD = 0 hold is left to the repair after global routing, whose wires are closer to
# the routed ones than the placement's estimates.
if { [info exists ::env(CTS_REPAIR_HOLD)] && $::env(CTS_REPAIR_HOLD) == 0 } {
  repair_timing_helper -setup
} else {
  repair_timing_helper
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

source [file join [file dirname [info script]] port_skew.tcl]
puts [join [port_skew_lines {clk pclk tck}] "\n"]
