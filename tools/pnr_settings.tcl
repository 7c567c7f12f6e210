# CROSSTALK CURES
# laypnr's repair buffers resets, block inputs and wires over hardened blocks against crosstalk even
# when no limit asks for it. At the top that added about 10,000 buffers in global routing
# (RSZ-9972) and overflowed the route around the slices, so the cures are off.
set_signoff_parts -noise_cures 0

# HOLD PADDING
# laypnr's hold repair also pads ends that already meet HOLD_SLACK_MARGIN, to keep slack in hand.
# Release 1.1's routed layouts kept 15 to 40 ps of hold slack (FF) beyond the margin on the classes
# that took most buffers (scripts/hold_classes.py). With HOLD_REPAIR_MISSED_ONLY = 1, repair_timing
# gets -hold_missed_only, and only ends that miss the margin are buffered.
if { [info exists ::env(HOLD_REPAIR_MISSED_ONLY)] && $::env(HOLD_REPAIR_MISSED_ONLY) == 1
     && [info commands ::flow_repair_timing_helper] eq "" } {
  rename ::repair_timing_helper ::flow_repair_timing_helper
  proc ::repair_timing_helper { args } {
    ::flow_repair_timing_helper {*}$args -hold_missed_only
  }
}
