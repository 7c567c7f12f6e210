# SLICE CLOCK FEED
# The slices' clock pins hang on a balanced binary tree of buffers from the clock's root, one leaf
# buffer under each pin and each branch at the middle of its two halves. The top's own tree sits
# behind a trunk that all its registers share, sized so that their mean arrival meets the slices'
# registers, which sit about 230 ps (SS) behind their clock pins.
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

dict for {net_name pins} $by_net {
  set root_net [$block findNet $net_name]
  set loads [single_tree_root $root_net]

  # TRUNK
  set root [[lindex $loads 0] getInst]
  lassign [$root getLocation] root_x root_y
  set feed $root_net
  set index 0
  foreach cell $::env(TOP_CLOCK_TRUNK_CELLS) {
    set feed [slice_clock_buffer $block "clkbuf_trunk_${net_name}_$index" $cell $root_x $root_y $feed]
    incr index
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $feed
  }

  # SLICE TREE
  set pins [lsort -real -index 1 $pins]
  set y [expr { [tcl::mathfunc::min {*}[lmap pin $pins { lindex $pin 2 }]] - 3 * $dbu }]
  set input [slice_clock_tree $block "clkbuf_slice_$net_name" $pins $y]
  foreach iterm [$input getITerms] {
    $iterm disconnect
    $iterm connect $root_net
  }
  odb::dbNet_destroy $input
  utl::info FLW 870 "[llength $pins] block clock pins of $net_name fed by a tree of [expr { 2 * [llength $pins] - 1 }]\
    buffers, ahead of a trunk of [llength $::env(TOP_CLOCK_TRUNK_CELLS)] buffers"
}

source [file join [file dirname [info script]] .. common cts_repair.tcl]
