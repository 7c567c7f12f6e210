# MACRO PLACEMENT
# Positions come from the floorplan table; every block instance found in the design must have one.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set positions [dict create]
set handle [open $::env(MACRO_POSITIONS) r]
while { [gets $handle line] >= 0 } {
  if { [llength $line] == 5 } {
    lassign $line kind name x y orient
    dict set positions $name [list $x $y $orient]
  }
}
close $handle

foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  if { ![dict exists $positions $name] } {
    utl::error FLW 811 "block instance $name has no position in $::env(MACRO_POSITIONS)"
  }
  lassign [dict get $positions $name] x y orient
  $inst setOrient $orient
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus FIRM
  dict unset positions $name
  utl::info FLW 812 "$name ([[$inst getMaster] getName]) at $x $y $orient"
}
if { [dict size $positions] > 0 } {
  utl::error FLW 813 "positions for instances that the design lacks: [dict keys $positions]"
}
