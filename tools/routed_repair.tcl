# Hold repaired again on the routed wires, with the flow's margin
# The routed balance of the clock tree moves register clocks by tens of
# picoseconds without looking at the data paths.
repair_routed_timing -skip_design -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] -route_args $::all_args
