# Timing repair on the built tree

# Constraints again
# With ::clock_tree_built set, port delays count from the mean clock arrival
# at the registers.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
