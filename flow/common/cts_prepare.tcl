# MACRO CLOCK PINS
# The tree builder would put the register files on a macro tree of their own, clocked well ahead of
# the flops. Their clock pins are taken off the clock before the tree is built and hung on the
# register tree afterwards (cts_repair.tcl).
set block [ord::get_db_block]
set ::detached_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || [lsearch -exact $::env(CTS_DETACHED_MACROS) [$master getName]] < 0 } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isClocked] || $net == "NULL" } {
      continue
    }

    # Flops on the same net are the candidates to share a leaf with the macro after the tree.
    set flops {}
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      set other_master [$other_inst getMaster]
      if { [$other_master isBlock] || ![$other isClocked] || [string match ICG* [$other_master getName]] } {
        continue
      }
      lappend flops [$other_inst getName]
    }
    if { [llength $flops] == 0 } {
      utl::warn FLW 861 "[$inst getName]/[[$iterm getMTerm] getName] shares its clock net with no flop; left on the tree"
      continue
    }
    lappend ::detached_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] $flops]
    $iterm disconnect
  }
}
utl::info FLW 862 "[llength $::detached_clock_pins] macro clock pins taken off the clock for the tree"
