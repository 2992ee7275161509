# Hold repaired again on the routed wires, with the flow's margin
# The routed balance of the clock tree moves register clocks by tens of
# picoseconds without looking at the data paths. Only the ends under the
# margin are mended (-hold_missed_only): without it the repair also pads
# every end that meets the margin narrowly, which at 0.095 ns took 2,044
# buffers for 78 ends under the margin.
repair_routed_timing -skip_design -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -hold_args {-hold_missed_only} \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] -route_args $::all_args
