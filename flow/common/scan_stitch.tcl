# SCAN STITCH
# The scan flops are cut into SCAN_CHAINS vertical strips of equal count. Each chain runs down the
# west half of its strip and back up the east half, so that both ends lie near the north scan pins.
# Within a strip the flops of the other clock go first, and a DLLx1 lockup latch, clocked like the
# flop ahead of it, goes wherever the chain crosses from one clock to the other.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set first_chain [expr { [info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0 }]
set band [expr { round(2.16 * $dbu) }]

proc clock_root { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 20 } { incr depth } {
    if { $net == "NULL" } {
      return none
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "" } {
      return none
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if { $input == "NULL" } {
      set input [$inst findITerm A]
    }
    if { $input == "NULL" } {
      return none
    }
    set net [$input getNet]
  }
  return none
}

proc serpentine { items band descending } {
  # Tcl sorts are stable: rows first, then along each row in alternating directions.
  set keyed {}
  foreach item $items {
    lassign $item inst x y
    set row [expr { $y / $band }]
    set along [expr { $row % 2 == 0 ? $x : -$x }]
    lappend keyed [list $inst $row $along]
  }
  set order [expr { $descending ? "-decreasing" : "-increasing" }]
  set sorted [lsort -integer $order -index 1 [lsort -integer -index 2 $keyed]]
  return [lmap item $sorted { lindex $item 0 }]
}

# FLOPS
set flops {}
set domains [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^SDF[HL]x} [[$inst getMaster] getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
  dict set domains $inst [clock_root [$inst findITerm CLK]]
}
set count [llength $flops]
if { $count < $chains } {
  utl::error FLW 831 "only $count scan flops for $chains chains"
}
set main_domain clk

# STRIPS
set by_x [lsort -integer -index 1 $flops]
set strips {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  set first [expr { ($chain * $count) / $chains }]
  set last [expr { (($chain + 1) * $count) / $chains - 1 }]
  lappend strips [lrange $by_x $first $last]
}

# Chain k takes the strip whose place along x matches scan_in[k] among the scan inputs.
proc pin_x { bterm } {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [$box xMin]
}

set inputs {}
for { set chain $first_chain } { $chain < $first_chain + $chains } { incr chain } {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if { $bterm == "NULL" } {
    utl::error FLW 832 "scan_in\[$chain\] not found"
  }
  lappend inputs [list $chain [pin_x $bterm]]
}
set inputs [lsort -integer -index 1 $inputs]

# ORDER AND CONNECT
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set in_buffers {}
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set report [open $::env(SCAN_REPORT) w]
puts $report "chain\tlength\tlockups\tscan_in\tscan_out\tfirst\tlast"
set lengths {}
set lockups_total 0
set meta_moves 0
foreach strip $strips input $inputs {
  set chain [lindex $input 0]
  set xs [lsort -integer [lmap item $strip { lindex $item 1 }]]
  set middle [lindex $xs [expr { [llength $xs] / 2 }]]
  set ordered {}
  foreach domain_first {1 0} {
    set west {}
    set east {}
    foreach item $strip {
      set other [expr { [dict get $domains [lindex $item 0]] != $main_domain }]
      if { $other != $domain_first } {
        continue
      }
      if { [lindex $item 1] < $middle } {
        lappend west $item
      } else {
        lappend east $item
      }
    }
    lappend ordered {*}[serpentine $west $band 1] {*}[serpentine $east $band 0]
  }

  # The first stage of a synchronizer must feed its second stage only, so it never ends the chain or
  # a clock domain's part of it, where the scan output buffer or a lockup latch would load it. It
  # trades places with the nearest flop before it in its domain that is not a first stage. Synthesis
  # appends the register's kind to the name (meta$_DFF_P_).
  set length [llength $ordered]
  for { set index 0 } { $index < $length } { incr index } {
    set inst [lindex $ordered $index]
    if { ![regexp {\.meta($|\$)} [$inst getName]] } {
      continue
    }
    if { $index + 1 < $length && [dict get $domains [lindex $ordered [expr { $index + 1 }]]] == [dict get $domains $inst] } {
      continue
    }
    set swapped 0
    for { set earlier [expr { $index - 1 }] } { $earlier >= 0 } { incr earlier -1 } {
      set other [lindex $ordered $earlier]
      if { [dict get $domains $other] != [dict get $domains $inst] } {
        break
      }
      if { ![regexp {\.meta($|\$)} [$other getName]] } {
        set ordered [lreplace $ordered $earlier $earlier $inst]
        set ordered [lreplace $ordered $index $index $other]
        set swapped 1
        incr meta_moves
        break
      }
    }
    if { !$swapped } {
      utl::error FLW 834 "scan stitch: [$inst getName] ends a domain's part of chain $chain with no flop to trade with"
    }
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous_net [$scan_in getNet]

  # Each scan input reaches its chain through a buffer of its own, like every other input port.
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  lassign [[lindex $ordered 0] getLocation] ix iy
  $in_buffer setLocation $ix $iy
  $in_buffer setPlacementStatus PLACED
  [$in_buffer findITerm A] connect $previous_net
  set previous_net [odb::dbNet_create $block "scan_in_chain_$chain"]
  [$in_buffer findITerm Y] connect $previous_net
  lappend in_buffers $in_buffer
  set previous_inst ""
  set lockups 0
  foreach inst $ordered {
    if { $previous_inst != "" && [dict get $domains $previous_inst] != [dict get $domains $inst] } {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$lockups"]
      lassign [$previous_inst getLocation] lx ly
      $latch setLocation $lx $ly
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set previous_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      [$latch findITerm Q] connect $previous_net
      incr lockups
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    set previous_inst $inst
  }

  # The port leaves its tied-off net, which it may share with other scan outputs, for a buffer from
  # the last flop.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  $scan_out disconnect
  set out_net [odb::dbNet_create $block "scan_out_chain_$chain"]
  $scan_out connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  lassign [$previous_inst getLocation] bx by
  $buffer setLocation $bx $by
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm Y] connect $out_net

  set length [llength $ordered]
  lappend lengths $length
  incr lockups_total $lockups
  puts $report "$chain\t$length\t$lockups\t[$scan_in getName]\t[$scan_out getName]\t[[lindex $ordered 0] getName]\t[[lindex $ordered end] getName]"
}

# Tie cells and buffers left without loads go.
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^(TIELO|TIEHI|BUF)} $master_name] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set net [$iterm getNet]
      if { $net == "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0) } {
        odb::dbInst_destroy $inst
        break
      }
    }
  }
}
close $report

# New lockup latches and scan-out buffers join the supply nets
global_connect

# Timing repair would otherwise take the scan input buffers out again and leave the ports on flops.
# They are fixed once the chains are wired, since a fixed cell takes no new connection.
foreach in_buffer $in_buffers {
  $in_buffer setDoNotTouch 1
}

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
utl::info FLW 833 "scan stitch: $count flops in $chains chains of $shortest to $longest, $lockups_total lockup latches"
utl::info FLW 835 "scan stitch: $meta_moves synchronizer first stages moved off the end of a chain or domain"

# TIE CELL PER PORT
# Buffer removal at the start of global placement leaves one tie net on several output ports. In the
# layout that net joins the pins, and the level above, which wires each pin to a net of its own, then
# sees a short. Every port but the first gets a tie cell of its own, placed at its port for detailed
# placement to legalize.
set block [ord::get_db_block]
set split 0
foreach net [$block getNets] {
  set bterms [$net getBTerms]
  if { [llength $bterms] < 2 } {
    continue
  }
  set tie ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
      set tie $iterm
    }
  }
  if { $tie == "" } {
    continue
  }
  set master [[$tie getInst] getMaster]
  set pin [[$tie getMTerm] getName]

  # The port that names the net keeps it, so that no net is left named after another port.
  set keep [lindex $bterms 0]
  foreach bterm $bterms {
    if { [$bterm getName] == [$net getName] } {
      set keep $bterm
    }
  }
  foreach bterm $bterms {
    if { $bterm == $keep } {
      continue
    }
    incr split
    set inst [odb::dbInst_create $block $master "port_tie_$split"]
    set port_net [odb::dbNet_create $block "port_tie_net_$split"]
    [$inst findITerm $pin] connect $port_net
    $bterm disconnect
    $bterm connect $port_net
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr { min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth]) }]
    set y [expr { min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight]) }]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
utl::info FLW 822 "port ties: $split output ports given tie cells of their own"
global_connect
