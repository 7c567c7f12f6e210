# EARLY TDO LAUNCH
# The tdo budget counts from the TAP registers' mean clock arrival, and the tdo flop launches on the
# falling edge of tck into the next rising edge. The flop is clocked straight from the tck port, and
# the rest of the tck tree is fed through a delay chain, so that tdo launches well ahead of the other
# TAP registers. The input budgets follow the mean and see no change.
#
# The chain is sized by query: stages of EARLY_CLOCK_DELAY_CELL go in until the TAP registers' mean
# arrival stands EARLY_CLOCK_LEAD ps (at the first of CORNERS) after the tdo flop's clock, at most
# EARLY_CLOCK_MAX_STAGES of them; the stage stops if the lead is not reached.
set block [ord::get_db_block]
set port_net [[$block findBTerm $::env(EARLY_CLOCK_PORT)] getNet]
set loads [$port_net getITerms]
set root [[lindex $loads 0] getInst]
lassign [$root getLocation] root_x root_y

# A falling-edge flop is clocked through an inverter of its own, which moves with it.
set early 0
set early_pins {}
set early_loads {}
foreach inst [$block getInsts] {
  if { ![string match $::env(EARLY_CLOCK_FLOPS) [$inst getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isClocked] } {
      continue
    }
    lappend early_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    set moved $iterm
    set clock_net [$iterm getNet]
    foreach candidate [$clock_net getITerms] {
      set driver [$candidate getInst]
      if { [$candidate isOutputSignal] && [string match INV* [[$driver getMaster] getName]] } {
        # The inverter must be the flop's own, or the flop would move without it and change its edge.
        if { [llength [$clock_net getITerms]] != 2 } {
          utl::error FLW 882 "the inverter [$driver getName] before [$inst getName] drives other pins too"
        }
        set moved [$driver findITerm A]
      }
    }
    $moved disconnect
    $moved connect $port_net
    lappend early_loads [[$moved getInst] getName]
    incr early
    utl::info FLW 866 "[$inst getName] clocked from the $::env(EARLY_CLOCK_PORT) port through [[$moved getInst] getName]"
  }
}
if { $early == 0 } {
  utl::error FLW 868 "no flop matches $::env(EARLY_CLOCK_FLOPS)"
}

# The lead of the TAP registers' mean over the early flops' clock pins, in ps.
proc tap_clock_lead { clock corner early_pins } {
  estimate_parasitics -placement
  set mean [::clock_arrival::mean [dict get [::clock_arrival::sinks $clock] $corner]]
  set times {}
  foreach name $early_pins {
    with_output_to_variable text { report_arrival -scene $corner -digits 6 [get_pins $name] }
    # The clock's rising edge at the pin, through the flop's inverter where it has one.
    if { ![regexp "\\($clock \\^\\)(?: \[rf\] -+:-+)? \[rf\] (-?\[0-9\]\[0-9.\]*):(-?\[0-9\]\[0-9.\]*)" $text -> first second] } {
      utl::error FLW 876 "no arrival of $clock at $name at $corner"
    }
    lappend times [expr { ($first + $second) / 2 }]
  }
  return [expr { $mean - [tcl::mathfunc::max {*}$times] }]
}

set ::clock_tree_built 1
if { [info commands ::clock_arrival::sinks] eq "" } {
  read_sdc $::env(FLOW_SDC)
}
set_propagated_clock [all_clocks]
set clock_name {}
foreach clock [all_clocks] {
  if { [lsearch -exact [lmap source [get_property $clock sources] { get_full_name $source }] $::env(EARLY_CLOCK_PORT)] >= 0 } {
    set clock_name [get_name $clock]
  }
}
if { $clock_name eq {} } {
  utl::error FLW 877 "no clock is defined on the $::env(EARLY_CLOCK_PORT) port"
}
set lead_corner [lindex $::env(CORNERS) 0]
set stages 0
set lead [tap_clock_lead $clock_name $lead_corner $early_pins]
while { $lead < $::env(EARLY_CLOCK_LEAD) && $stages < $::env(EARLY_CLOCK_MAX_STAGES) } {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(EARLY_CLOCK_DELAY_CELL)] \
    "tap_clock_delay_$stages"]
  set net [odb::dbNet_create $block "tap_clock_delay_net_$stages"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation $root_x $root_y
  $buffer setPlacementStatus PLACED
  # The new stage goes first: every other load of the port moves behind it.
  foreach iterm [$port_net getITerms] {
    if { [$iterm isInputSignal] && [$iterm getInst] != $buffer
         && [lsearch -exact $early_loads [[$iterm getInst] getName]] < 0 } {
      $iterm disconnect
      $iterm connect $net
    }
  }
  incr stages
  set lead [tap_clock_lead $clock_name $lead_corner $early_pins]
}
utl::info FLW 878 [format "%s chain of %d %s: TAP registers' mean %.1f ps after the early flops at %s" \
  $::env(EARLY_CLOCK_PORT) $stages $::env(EARLY_CLOCK_DELAY_CELL) $lead $lead_corner]
if { $lead < $::env(EARLY_CLOCK_LEAD) } {
  utl::error FLW 879 [format "the TAP registers lead the early flops by %.1f ps at %s after %d stages, under\
    EARLY_CLOCK_LEAD of %s ps" $lead $lead_corner $stages $::env(EARLY_CLOCK_LEAD)]
}
