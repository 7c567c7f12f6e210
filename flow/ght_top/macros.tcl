source [file join [file dirname [info script]] .. common macros.tcl]

# MODULE REGIONS
# Each spine and north-strip module is held to its region, so that port registers sit next to the
# pins and slices they serve. Other cells may share a region. Legalization fails where regions overlap.
set handle [open $::env(MODULE_REGIONS) r]
while { [gets $handle line] >= 0 } {
  if { [llength $line] < 6 } {
    continue
  }
  set patterns [lassign $line name x0 y0 x1 y1]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
    [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]
  $region setRegionType INCLUSIVE
  set members 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    foreach pattern $patterns {
      if { [string match $pattern [$inst getName]] } {
        $region addInst $inst
        incr members
        break
      }
    }
  }
  utl::info FLW 814 "region $name: $members cells of $patterns"
}
close $handle
