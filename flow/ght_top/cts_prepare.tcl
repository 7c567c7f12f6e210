source [file join [file dirname [info script]] .. common cts_prepare.tcl]

# SLICE CLOCK PINS
# The tree builder balances the top's registers against a slice's latest register, about 70 ps after
# the slice's mean. The slices' clock pins are taken off the clock for the tree and fed from its root
# after it (cts_repair.tcl), so that the slices' registers meet the top's at their mean.
set ::detached_block_pins {}
if { [info exists ::env(CTS_DETACHED_BLOCKS)] } {
  foreach inst [$block getInsts] {
    if { [lsearch -exact $::env(CTS_DETACHED_BLOCKS) [[$inst getMaster] getName]] < 0 } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isClocked] && [$iterm getNet] != "NULL" } {
        lappend ::detached_block_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
        $iterm disconnect
      }
    }
  }
  utl::info FLW 869 "[llength $::detached_block_pins] block clock pins taken off the clock for the tree"
}
