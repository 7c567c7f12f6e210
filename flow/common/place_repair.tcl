# SETUP REPAIR
# Placement ends with a setup repair on estimated wires, so that the placed slack is the one that
# the clock tree stage starts from. Hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -verbose
detailed_placement
optimize_mirroring
utl::info FLW 841 "placement violations after setup repair: [check_placement -verbose]"
estimate_parasitics -placement
