# POST-ROUTE HOLD REPAIR
# Hold repair after global routing buffers only the ends that miss HOLD_SLACK_MARGIN, so a few ends
# fall under it once clock and data wires are routed (release 1.2's first build: one scan input at
# -14.8 ps in the flow's view at FF). laypnr's repair on extracted wires mends them and routes again.
# POST_ROUTE_HOLD_MARGIN carries the level's HOLD_SLACK_MARGIN, which the flow keeps from this stage.
if { [info exists ::env(POST_ROUTE_HOLD_REPAIR)] && $::env(POST_ROUTE_HOLD_REPAIR) == 1 } {
  set_propagated_clock [all_clocks]
  repair_routed_timing -rounds 2 -hold_margin $::env(POST_ROUTE_HOLD_MARGIN) -hold_args -hold_missed_only -skip_layers \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
}
