# Timing view of the routed block at one corner, its clock insertion, and the LEF abstract

foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_def $::env(VIEW_DEF)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The model would carry the constraints' source latency into its arcs.
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $::env(DESIGN_NAME) $::env(VIEW_LIB)
if {$::env(VIEW_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

# Clock insertion at the reference registers
# The mode constraints count port delays from one register a clock. A top
# that sees the block through its Liberty alone needs that register's clock
# arrival, taken here under the same conditions as the model's arcs (no
# driver on the clock pin, no source latency, the derates applied).
set stream [open $::env(VIEW_MODE_SDC)]
set references {}
foreach line [split [read $stream] "\n"] {
    if {[regexp {\-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
        dict set references $clock $pin
    }
}
close $stream

set stream [open $::env(VIEW_INSERTION) w]
puts $stream "clock,reference,early,late"
dict for {clock pin} $references {
    set early [get_property [get_pins $pin] arrival_min_rise]
    set late [get_property [get_pins $pin] arrival_max_rise]
    puts $stream [format "%s,%s,%.4f,%.4f" $clock $pin $early $late]
}
close $stream
