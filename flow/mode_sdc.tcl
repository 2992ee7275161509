# Mode constraints of the routed block, with the port delays resolved

foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
}
define_corners slow typ fast
foreach corner {slow typ fast} {
    foreach lib $::env(VIEW_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_def $::env(VIEW_DEF)
foreach corner {slow typ fast} {
    read_spef -corner $corner $::env(VIEW_SPEF_$corner)
}

# With the tree built, each port delay counts from the register nearest the
# mean clock arrival at every corner, and write_sdc names that register.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_sdc $::env(VIEW_MODE_SDC)

# write_sdc names the slow library in set_driving_cell, which a session with
# another corner's Liberty alone cannot read, so the cell is left to the
# library that the session loads.
set stream [open $::env(VIEW_MODE_SDC)]
set text [read $stream]
close $stream
set stream [open $::env(VIEW_MODE_SDC) w]
puts -nonewline $stream [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
close $stream
