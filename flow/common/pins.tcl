# PIN PLACEMENT
# Every port is placed at the position that the pin list gives, and fixed.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set placed 0
set handle [open $::env(PIN_LOCATIONS) r]
while { [gets $handle line] >= 0 } {
  if { [llength $line] != 4 } {
    continue
  }
  lassign $line name layer x y
  if { [$block findBTerm $name] == "NULL" } {
    utl::error FLW 801 "pin list names $name, which the netlist does not have"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y]

  # The pin list gives the pin's centre on the die edge. The shape is moved inward by the part that
  # stands outside, so that it lies wholly inside the die with its outer edge on the edge.
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  set shift_x 0
  set shift_y 0
  if { [$box xMin] < [$die xMin] } { set shift_x [expr { [$die xMin] - [$box xMin] }] }
  if { [$box xMax] > [$die xMax] } { set shift_x [expr { [$die xMax] - [$box xMax] }] }
  if { [$box yMin] < [$die yMin] } { set shift_y [expr { [$die yMin] - [$box yMin] }] }
  if { [$box yMax] > [$die yMax] } { set shift_y [expr { [$die yMax] - [$box yMax] }] }
  if { $shift_x != 0 || $shift_y != 0 } {
    set width [expr { ([$box xMax] - [$box xMin]) / double($dbu) }]
    set height [expr { ([$box yMax] - [$box yMin]) / double($dbu) }]
    place_pin -pin_name $name -layer $layer -pin_size [list $width $height] \
      -location [list [expr { $x + $shift_x / double($dbu) }] [expr { $y + $shift_y / double($dbu) }]]
  }
  incr placed
}
close $handle

set missing {}
foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    lappend missing [$bterm getName]
  }
}
if { [llength $missing] > 0 } {
  utl::error FLW 802 "ports missing from the pin list: [lrange $missing 0 9]"
}
utl::info FLW 803 "placed $placed pins from $::env(PIN_LOCATIONS)"
