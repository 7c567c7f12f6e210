# SLICE CLOCK FEED
# The slices' clock pins hang on a balanced binary tree of buffers from the clock's root, one leaf
# buffer under each pin and each branch at the middle of its two halves. The top's own tree and the
# slices' feed are then balanced by query: the mean arrival at the top's registers is measured against
# the slices' registers (their clock pins' arrival plus the slices' own mean latency, which the slice's
# views give), and buffers go into a trunk ahead of the top's tree while the top is early, or ahead of
# the slices' feed while the slices are early, as long as each one brings the two closer.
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

# Mean arrival (ps, midway between early and late) at the top's registers and at the slices' registers.
proc clock_balance { clock corner } {
  estimate_parasitics -placement
  set top [::clock_arrival::mean [dict get [::clock_arrival::sinks $clock] $corner]]
  set times {}
  foreach entry $::detached_block_pins {
    lassign $entry inst_name pin_name
    set pin [get_pins $inst_name/$pin_name]
    with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
    if { ![regexp "\\($clock \\^\\) r (-?\[0-9\]\[0-9.\]*):(-?\[0-9\]\[0-9.\]*)" $text -> early late] } {
      utl::error FLW 873 "no arrival of $clock at $inst_name/$pin_name at $corner"
    }
    lappend times [expr { ($early + $late) / 2 }]
  }
  set handle [open $::env(SLICE_VIEWS_DIR)/ght_slice_$corner.latency r]
  set latency [string trim [read $handle]]
  close $handle
  if { $latency <= 0 } {
    return {}
  }
  set slices [expr { [tcl::mathop::+ {*}$times] / [llength $times] + $latency }]
  return [list $top $slices]
}

# The stage's constraints are those written after placement; the flow's own give the clock means.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set balance_corner slow
if { [lsearch -exact $::env(CORNERS) $balance_corner] < 0 } {
  utl::error FLW 872 "the clock balance is set at the $balance_corner corner, which CORNERS lacks"
}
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
  # Each round tries one stage of every cell in the list ahead of the early side, at the slow corner,
  # and keeps the one that leaves the smallest gap, if that is smaller
  # than the gap before. The lists run from large to small steps.
  set trunk 0
  set feed 0
  set balance [clock_balance $net_name $balance_corner]
  if { $balance eq {} } {
    # Views written before the slice's tree give no latency: the slices' registers are not known.
    utl::warn FLW 880 "the slice views give no clock latency; $net_name is not balanced"
    continue
  }
  lassign $balance top slices
  set gap [expr { $slices - $top }]
  set start_gap $gap
  utl::info FLW 874 [format "%s at %s before balancing: top registers %.1f ps, slice registers %.1f ps" \
    $net_name $balance_corner $top $slices]
  while { $trunk + $feed < $::env(TOP_CLOCK_BALANCE_MAX_STAGES) } {
    if { $gap > 0 } {
      set load [$tree_root findITerm A]
      set cells $::env(TOP_CLOCK_TRUNK_CELLS)
      set name "clkbuf_trunk_${net_name}_$trunk"
    } else {
      set load [$slice_root findITerm A]
      set cells $::env(SLICE_CLOCK_FEED_CELLS)
      set name "clkbuf_feed_${net_name}_$feed"
    }
    set best_cell {}
    set best_gap $gap
    foreach cell $cells {
      set added [clock_stage $block $name $cell $load]
      lassign [clock_balance $net_name $balance_corner] top slices
      if { abs($slices - $top) < abs($best_gap) } {
        set best_cell $cell
        set best_gap [expr { $slices - $top }]
      }
      remove_clock_stage $added
    }
    if { $best_cell eq {} } {
      break
    }
    clock_stage $block $name $best_cell $load
    if { $gap > 0 } {
      incr trunk
    } else {
      incr feed
    }
    set gap $best_gap
  }
  lassign [clock_balance $net_name $balance_corner] top slices
  set line {}
  foreach corner $::env(CORNERS) {
    lassign [clock_balance $net_name $corner] corner_top corner_slices
    lappend line [format "%s top %.1f, slices %.1f, gap %.1f ps" $corner $corner_top $corner_slices \
      [expr { $corner_slices - $corner_top }]]
  }
  utl::info FLW 870 "[llength $pins] block clock pins of $net_name fed by a tree of [expr { 2 * [llength $pins] - 1 }]\
    buffers; $trunk trunk and $feed feed stages took the gap from [format %.1f $start_gap] ps: [join $line {; }]"

  # BALANCE CHECK
  # The top's mean lies the slices' share of the gap from the flat mean, which flat timing bounds by
  # the input hold margin at every corner.
  set limit [expr { $::env(FLOW_INPUT_HOLD_MARGIN) / $::env(TOP_CLOCK_SLICE_SHARE) }]
  foreach corner $::env(CORNERS) {
    lassign [clock_balance $net_name $corner] corner_top corner_slices
    set gap [expr { $corner_slices - $corner_top }]
    if { abs($gap) > $limit } {
      utl::error FLW 875 [format "%s: slice registers %.1f ps from the top's at %s after %d trunk and %d feed\
        stages, over the limit of %.1f ps" $net_name $gap $corner $trunk $feed $limit]
    }
  }
}

source [file join [file dirname [info script]] .. common cts_repair.tcl]
