# EARLY TDO LAUNCH
# The tdo budget counts from the TAP registers' mean clock arrival, and the tdo flop launches on the
# falling edge of tck into the next rising edge. The flop is clocked straight from the tck port, and
# the rest of the tck tree is fed through a short delay chain, so that tdo launches well ahead of the
# other TAP registers. The input budgets follow the mean and see no change.
set block [ord::get_db_block]
set port_net [[$block findBTerm $::env(EARLY_CLOCK_PORT)] getNet]
set loads [$port_net getITerms]
set root [[lindex $loads 0] getInst]
lassign [$root getLocation] root_x root_y

set feed $port_net
set index 0
foreach cell $::env(EARLY_CLOCK_DELAY_CELLS) {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "tap_clock_delay_$index"]
  set net [odb::dbNet_create $block "tap_clock_delay_net_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $buffer setLocation $root_x $root_y
  $buffer setPlacementStatus PLACED
  set feed $net
  incr index
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $feed
}

# A falling-edge flop is clocked through an inverter of its own, which moves with it.
set early 0
foreach inst [$block getInsts] {
  if { ![string match $::env(EARLY_CLOCK_FLOPS) [$inst getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isClocked] } {
      continue
    }
    set moved $iterm
    set clock_net [$iterm getNet]
    foreach candidate [$clock_net getITerms] {
      set driver [$candidate getInst]
      if { [$candidate isOutputSignal] && [string match INV* [[$driver getMaster] getName]] \
        && [llength [$clock_net getITerms]] == 2 } {
        set moved [$driver findITerm A]
      }
    }
    $moved disconnect
    $moved connect $port_net
    incr early
    utl::info FLW 866 "[$inst getName] clocked from the $::env(EARLY_CLOCK_PORT) port through [[$moved getInst] getName]"
  }
}
if { $early == 0 } {
  utl::error FLW 868 "no flop matches $::env(EARLY_CLOCK_FLOPS)"
}
