# Worst hold path through every hold buffer of the routed block, under one set of constraints

set inputs [concat $::env(MEASURE_LEFS) $::env(MEASURE_LIBS) \
                [list $::env(MEASURE_DEF) $::env(MEASURE_SPEF) $::env(MEASURE_SDC)]]
foreach path $inputs {
    if {![file readable $path]} {
        puts "FAIL hold_repairs: missing input $path"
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
read_spef $::env(MEASURE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MEASURE_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        lappend buffers $inst
    }
}
if {[llength $buffers] == 0} {
    puts "FAIL hold_repairs: no hold buffers in $::env(MEASURE_DEF)"
    exit 1
}

proc ns {seconds} {
    return [format %.4f [expr {$seconds * 1e9}]]
}

set table [open $::env(MEASURE_TABLE) w]
puts $table [join {buffer master area launch capture startpoint endpoint slack path_buffers} \t]

# One row per buffer
# path_buffers lists every hold buffer on the worst path with its own cell
# delay, so that the slack without them can be estimated.
set unconstrained 0
foreach inst $buffers {
    set name [$inst getName]
    set master [$inst getMaster]
    set area [format %.2f [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]]
    set ends [sta::find_timing_paths -through [get_pins $name/X] -path_delay min \
                  -group_path_count 1 -endpoint_path_count 1]
    set worst ""
    foreach end $ends {
        if {$worst eq "" || [$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    if {$worst eq "" || [$worst is_unconstrained]} {
        incr unconstrained
        puts $table [join [list $name [$master getName] $area - - - - - -] \t]
        continue
    }

    set start [$worst startpoint]
    set launch [get_name [$worst source_clk]]
    if {[$start is_top_level_port]} {
        set launch "input:$launch"
    }
    set capture [get_name [$worst target_clk]]
    if {[$worst is_output_delay]} {
        set capture "output:$capture"
    }

    set on_path {}
    set previous ""
    foreach point [$worst points] {
        set pin [$point pin]
        set pin_name [get_full_name $pin]
        if {$previous ne "" && [regexp {^(hold[0-9]+)/X$} $pin_name -> buffer]
            && [lindex $previous 0] eq "$buffer/A"} {
            lappend on_path "$buffer:[ns [expr {[$point arrival] - [lindex $previous 1]}]]"
        }
        set previous [list $pin_name [$point arrival]]
    }
    if {![string match "*$name:*" $on_path]} {
        puts "FAIL hold_repairs: the worst path through $name does not show it"
        exit 1
    }

    puts $table [join [list $name [$master getName] $area $launch $capture [get_full_name $start] \
                           [get_full_name [$worst pin]] [ns [$worst slack]] [join $on_path ,]] \t]
}
close $table
puts "hold_repairs: [llength $buffers] hold buffers, $unconstrained with no constrained hold path, in $::env(MEASURE_TABLE)"
