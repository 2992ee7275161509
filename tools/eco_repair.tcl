# Setup and hold that the ECO broke, on the router's extraction
# repair_routed_timing repairs, routes and extracts again in rounds, and
# undoes a round that loses. Only the endpoints under the margins are
# touched, so the base's own paths stay as they are; the ends that meet
# the hold margin are not padded (-hold_missed_only).

repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
    -hold_args {-hold_missed_only} \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] -route_args $route_args
