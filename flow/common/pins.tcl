# PIN PLACEMENT
# Every port is placed at the position that the pin list gives, and fixed.
set block [ord::get_db_block]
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
