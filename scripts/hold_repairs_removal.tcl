# Hold slack with one stage's hold buffers removed, against the estimate from their cell delays

set inputs [concat $::env(MEASURE_LEFS) $::env(MEASURE_LIBS) \
                [list $::env(MEASURE_DEF) $::env(MEASURE_SDC) $::env(MEASURE_RC) $::env(MEASURE_LIST) \
                     $::env(MEASURE_EARLIER_LIST)]]
foreach path $inputs {
    if {![file readable $path]} {
        puts "FAIL hold_repairs_removal: missing input $path"
        exit 1
    }
}

foreach lef $::env(MEASURE_LEFS) {
    read_lef $lef
}
foreach lib $::env(MEASURE_LIBS) {
    read_liberty $lib
}
read_def $::env(MEASURE_DEF)

# Both sides use placement estimates, because the routed parasitics do not
# fit the nets once the buffers are gone.
source $::env(MEASURE_RC)
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(MEASURE_SDC)
set_propagated_clock [all_clocks]

set stage [dict create]
foreach name [split [string trim [read [open $::env(MEASURE_LIST)]]] \n] {
    dict set stage $name 1
}
foreach name [split [string trim [read [open $::env(MEASURE_EARLIER_LIST)]]] \n] {
    dict unset stage $name
}
if {[dict size $stage] == 0} {
    puts "FAIL hold_repairs_removal: the stage added no hold buffers"
    exit 1
}

# Estimate per endpoint
set estimates [dict create]
foreach name [dict keys $stage] {
    set worst ""
    foreach end [sta::find_timing_paths -through [get_pins $name/X] -path_delay min \
                     -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    if {$worst eq ""} {
        continue
    }
    set delay 0.0
    set previous ""
    foreach point [$worst points] {
        set pin_name [get_full_name [$point pin]]
        if {[regexp {^(hold[0-9]+)/X$} $pin_name -> buffer] && [dict exists $stage $buffer]
            && [lindex $previous 0] eq "$buffer/A"} {
            set delay [expr {$delay + [$point arrival] - [lindex $previous 1]}]
        }
        set previous [list $pin_name [$point arrival]]
    }
    set endpoint [get_full_name [$worst pin]]
    set estimate [expr {([$worst slack] - $delay) * 1e9}]
    if {![dict exists $estimates $endpoint] || $estimate < [dict get $estimates $endpoint]} {
        dict set estimates $endpoint $estimate
    }
}

remove_buffers [get_cells [dict keys $stage]]
estimate_parasitics -placement

set table [open $::env(MEASURE_TABLE) w]
puts $table [join {endpoint estimate removed} \t]
set differences {}
dict for {endpoint estimate} $estimates {
    set pin [expr {[string match */* $endpoint] ? [get_pins $endpoint] : [get_ports $endpoint]}]
    set removed [get_property $pin slack_min]
    lappend differences [expr {$removed - $estimate}]
    puts $table [join [list $endpoint [format %.4f $estimate] [format %.4f $removed]] \t]
}
close $table

set count [llength $differences]
puts [format "hold_repairs_removal: %d buffers removed, %d endpoints, removed minus estimate %+.3f to %+.3f ns, mean %+.3f ns" \
          [dict size $stage] $count [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences] \
          [expr {[tcl::mathop::+ {*}$differences] / $count}]]
