# ROUTING CHECK
# laypnr's own checks of a routed design: the router's rule check, which writes its markers to the
# report, and check_wiring for opens, dead ends and rings. Returns the sum of both counts.
proc route_faults { report } {
  detailed_route -check_only -output_drc $report
  set handle [open $report r]
  set violations [regexp -all {violation type} [read $handle]]
  close $handle
  set faults [check_wiring]
  puts "route check: $violations rule violations, $faults wiring faults"
  return [expr { $violations + $faults }]
}
