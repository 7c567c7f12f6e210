# SLICE CLOCK FEED
# The slices' clock pins hang on a balanced binary tree of buffers from the clock's root, one leaf
# buffer under each pin and each branch at the middle of its two halves. The top's own tree and the
# slices' feed are then balanced by query at every corner: the mean arrival at the top's registers is
# measured against the slices' registers (flow/ght_top/clock_balance.tcl), and buffers go into a trunk
# ahead of the top's tree while the top is early, or ahead of the slices' feed while the slices are
# early, as long as each one lowers the largest gap over the corners; then changes of cell on the feed
# tree and the stages trim the gap further.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc slice_clock_buffer { block name cell x y input } {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr { int($x) }] [expr { int($y) }]
  $buffer setPlacementStatus PLACED
  return $net
}

# Builds the tree over the pins, sorted by x, and returns the net that feeds it.
proc slice_clock_tree { block name pins y } {
  set xs [lmap pin $pins { lindex $pin 1 }]
  set x [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }]
  set net [odb::dbNet_create $block "${name}_in"]
  $net setSigType CLOCK
  if { [llength $pins] == 1 } {
    set output [slice_clock_buffer $block $name $::env(SLICE_CLOCK_CELL) $x $y $net]
    [lindex $pins 0 0] connect $output
    return $net
  }
  set output [slice_clock_buffer $block $name $::env(SLICE_CLOCK_CELL) $x $y $net]
  set half [expr { [llength $pins] / 2 }]
  foreach part [list [lrange $pins 0 [expr { $half - 1 }]] [lrange $pins $half end]] suffix {a b} {
    set input [slice_clock_tree $block ${name}$suffix $part $y]
    foreach iterm [$input getITerms] {
      $iterm disconnect
      $iterm connect $output
    }
    odb::dbNet_destroy $input
  }
  return $net
}

set by_net [dict create]
foreach entry $::detached_block_pins {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set box [$iterm getBBox]
  dict lappend by_net $net_name [list $iterm [expr { ([$box xMin] + [$box xMax]) / 2 }] [$box yMin]]
}

# The trunk goes in ahead of the tree's root buffer, so that buffer must be the clock pin's only load.
proc single_tree_root { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] != 1 } {
    utl::error FLW 871 "clock net [$net getName] has [llength $loads] loads\
      ([lmap iterm $loads { [$iterm getInst] getName }]); the trunk needs the tree's root buffer alone"
  }
  return $loads
}

# Puts a buffer of CELL ahead of the input pin LOAD, beside it, and returns the buffer's output net.
proc clock_stage { block name cell load } {
  lassign [[$load getInst] getLocation] x y
  set output [slice_clock_buffer $block $name $cell $x $y [$load getNet]]
  $load disconnect
  $load connect $output
  return $output
}

# Takes out the buffer that drives NET, and hangs its loads back on the buffer's input.
proc remove_clock_stage { net } {
  set buffer [[lindex [lmap iterm [$net getITerms] { if { [$iterm isOutputSignal] } { set iterm } else { continue } }] 0] getInst]
  set input [[$buffer findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

source [file join [file dirname [info script]] clock_balance.tcl]

# The buffers of the slices' feed tree below ROOT, one list for each level of the tree.
proc feed_levels { root } {
  set levels {}
  set level [list $root]
  while { [llength $level] > 0 } {
    lappend levels $level
    set next {}
    foreach inst $level {
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if { [$iterm isInputSignal] && [string match clkbuf_slice_* [[$iterm getInst] getName]] } {
          lappend next [$iterm getInst]
        }
      }
    }
    set level $next
  }
  return $levels
}

# The stage's constraints are those written after placement; the flow's own give the clock means.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set block_pins [lmap entry $::detached_block_pins { string cat [lindex $entry 0] / [lindex $entry 1] }]
dict for {net_name pins} $by_net {
  set root_net [$block findNet $net_name]
  set loads [single_tree_root $root_net]
  set tree_root [[lindex $loads 0] getInst]

  # SLICE TREE
  set pins [lsort -real -index 1 $pins]
  set y [expr { [tcl::mathfunc::min {*}[lmap pin $pins { lindex $pin 2 }]] - 3 * $dbu }]
  set input [slice_clock_tree $block "clkbuf_slice_$net_name" $pins $y]
  foreach iterm [$input getITerms] {
    $iterm disconnect
    $iterm connect $root_net
  }
  odb::dbNet_destroy $input
  set slice_root [[lindex [lmap iterm [$root_net getITerms] {
    if { [$iterm isInputSignal] && [$iterm getInst] != $tree_root } { set iterm } else { continue } }] 0] getInst]

  # TRUNK OR FEED
  # The balance is judged at every corner of CORNERS: the largest gap between the two means over the
  # corners is to be as small as it can be. Each round tries one stage of every cell in the list ahead
  # of the side that is early on the centre of the corners' gaps, and keeps the one that leaves the
  # smallest largest gap, if that is smaller than before. The lists run from large to small steps.
  set trunk 0
  set feed 0
  set trunk_stages {}
  set feed_stages {}
  set balance [clock_balance $net_name $block_pins]
  if { $balance eq {} } {
    # Views written before the slice's tree give no latency: the slices' registers are not known.
    utl::warn FLW 880 "the slice views give no clock latency; $net_name is not balanced"
    continue
  }
  set start_line [balance_line $balance]
  utl::info FLW 874 "$net_name before balancing: $start_line"
  while { $trunk + $feed < $::env(TOP_CLOCK_BALANCE_MAX_STAGES) } {
    set to_trunk [expr { [balance_centre $balance] > 0 }]
    if { $to_trunk } {
      set load [$tree_root findITerm A]
      set cells $::env(TOP_CLOCK_TRUNK_CELLS)
      set name "clkbuf_trunk_${net_name}_$trunk"
    } else {
      set load [$slice_root findITerm A]
      set cells $::env(SLICE_CLOCK_FEED_CELLS)
      set name "clkbuf_feed_${net_name}_$feed"
    }
    set best_cell {}
    set best_balance $balance
    foreach cell $cells {
      set added [clock_stage $block $name $cell $load]
      set trial [clock_balance $net_name $block_pins]
      if { [balance_cost $trial] < [balance_cost $best_balance] } {
        set best_cell $cell
        set best_balance $trial
      }
      remove_clock_stage $added
    }
    if { $best_cell eq {} } {
      break
    }
    clock_stage $block $name $best_cell $load
    if { $to_trunk } {
      incr trunk
      lappend trunk_stages $name
    } else {
      incr feed
      lappend feed_stages $name
    }
    set balance $best_balance
  }

  # TRIM
  # Each round tries every cell of TOP_CLOCK_TRIM_CELLS on each level of the slices' feed tree (all of
  # a level's buffers together, which keeps the slices level with one another) and on each trunk and
  # feed stage, and keeps the one change that lowers the largest gap most, by TOP_CLOCK_TRIM_GAIN ps at
  # least. The threshold voltages scale differently from corner to corner, so a change of threshold can
  # narrow the spread between the corners' gaps, which stages alone cannot.
  set groups [feed_levels $slice_root]
  foreach stage [concat $trunk_stages $feed_stages] {
    lappend groups [list [$block findInst $stage]]
  }
  set trims 0
  for { set round 0 } { $round < $::env(TOP_CLOCK_TRIM_ROUNDS) } { incr round } {
    set best_group {}
    set best_cell {}
    set best_balance $balance
    foreach group $groups {
      set masters [lmap inst $group { [$inst getMaster] getName }]
      foreach cell $::env(TOP_CLOCK_TRIM_CELLS) {
        if { $cell in $masters } {
          continue
        }
        foreach inst $group {
          replace_cell [get_cells [$inst getName]] $cell
        }
        set trial [clock_balance $net_name $block_pins]
        if { [balance_cost $trial] < [balance_cost $best_balance] - $::env(TOP_CLOCK_TRIM_GAIN) } {
          set best_group $group
          set best_cell $cell
          set best_balance $trial
        }
        foreach inst $group master $masters {
          replace_cell [get_cells [$inst getName]] $master
        }
      }
    }
    if { $best_cell eq {} } {
      break
    }
    foreach inst $best_group {
      utl::info FLW 887 "[$inst getName]: [[$inst getMaster] getName] replaced by $best_cell"
      replace_cell [get_cells [$inst getName]] $best_cell
    }
    incr trims
    set balance $best_balance
  }
  set balance [clock_balance $net_name $block_pins]
  utl::info FLW 870 "[llength $pins] block clock pins of $net_name fed by a tree of [expr { 2 * [llength $pins] - 1 }]\
    buffers; $trunk trunk and $feed feed stages and $trims trims took the balance from $start_line to:\
    [balance_line $balance]"

  # BALANCE CHECK
  # The top's mean lies the slices' share of the gap from the flat mean, which flat timing bounds by
  # the input hold margin at every corner.
  set limit [expr { $::env(FLOW_INPUT_HOLD_MARGIN) / $::env(TOP_CLOCK_SLICE_SHARE) }]
  foreach {corner means} $balance gap [balance_gaps $balance] {
    if { abs($gap) > $limit } {
      utl::error FLW 875 [format "%s: slice registers %.1f ps from the top's at %s after %d trunk and %d feed\
        stages and %d trims, over the limit of %.1f ps" $net_name $gap $corner $trunk $feed $trims $limit]
    }
  }
}

source [file join [file dirname [info script]] .. common cts_repair.tcl]
