# Clock gates per unit and the spread of their registers, from a routed DEF
#
# For every clock gate cell (its copies included) the registers and SRAM
# clock pins behind it are found through the buffers and delay cells of its
# tree, and the box around them is measured. One line per unit (the first
# part of the gate's instance name) gives the number of gates, and the gate
# whose registers span the widest box, with the box's width and height.
# A gate that drives nothing is an error.
#
# Inputs, from the environment: MEASURE_LEFS (technology LEF first), MEASURE_DEF,
# MEASURE_REPORT.

foreach lef $::env(MEASURE_LEFS) {
    read_lef $lef
}
read_def $::env(MEASURE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_gate {master} {
    return [string match sg13g2_*lgcp* $master]
}
proc is_repeater {master} {
    return [regexp {^sg13g2_(buf|inv|dlygate)} $master]
}

# Registers and macro clock pins behind a net, through repeaters only
proc sinks_behind {net} {
    set sinks {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[is_repeater $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            } elseif {![is_gate $master]} {
                lappend sinks $inst
            }
        }
    }
    return $sinks
}

set report [open $::env(MEASURE_REPORT) w]
puts $report [format "%-18s %5s %7s  %-58s %9s %9s" unit gates sinks "widest gate" "width um" "height um"]
array unset gates
array unset widest
array unset sink_count
foreach inst [$block getInsts] {
    if {![is_gate [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    set unit [lindex [split $name .] 0]
    set sinks [sinks_behind [[$inst findITerm GCLK] getNet]]
    if {[llength $sinks] == 0} {
        error "clock_gate_spans: $name drives no register"
    }
    set xs {}
    set ys {}
    foreach sink $sinks {
        set box [$sink getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    incr gates($unit)
    incr sink_count($unit) [llength $sinks]
    if {![info exists widest($unit)] || $width + $height > [lindex $widest($unit) 1] + [lindex $widest($unit) 2]} {
        set widest($unit) [list $name $width $height]
    }
}
set total 0
foreach unit [lsort [array names gates]] {
    lassign $widest($unit) name width height
    puts $report [format "%-18s %5d %7d  %-58s %9.1f %9.1f" $unit $gates($unit) $sink_count($unit) $name $width $height]
    incr total $gates($unit)
}
puts $report "total gates $total"
close $report
puts "clock_gate_spans: $total gates in [array size gates] units"
