# Clock tree walks shared by the tree hook and the clock report

proc clock_cell_kind {master_name} {
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master_name]} {
        return repeater
    }
    if {[regexp {^sg13g2_s?lgcp} $master_name]} {
        return gate
    }
    if {[regexp {^sg13g2_(s?df|dll)} $master_name]} {
        return register
    }
    return other
}

# One record per net of the tree below root_net, parents first:
# {net driver depth gated repeaters registers macros others}. The last four
# are lists of the loads' iterms.
proc walk_clock_tree {root_net} {
    set records {}
    set pending [list [list $root_net NULL 0 0]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending entry]
        lassign $entry net driver depth gated
        set repeaters {}
        set registers {}
        set macros {}
        set others {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                lappend macros $iterm
                continue
            }
            switch [clock_cell_kind [$master getName]] {
                repeater {
                    lappend repeaters $iterm
                    set output [clock_cell_output $inst]
                    if {[$output getNet] ne "NULL"} {
                        lappend pending [list [$output getNet] $output [expr {$depth + 1}] $gated]
                    }
                }
                gate {
                    if {$pin eq "CLK"} {
                        lappend repeaters $iterm
                        set output [$inst findITerm GCLK]
                        if {[$output getNet] ne "NULL"} {
                            lappend pending [list [$output getNet] $output [expr {$depth + 1}] 1]
                        }
                    } else {
                        lappend others $iterm
                    }
                }
                register {
                    if {$pin eq "CLK"} {
                        lappend registers $iterm
                    } else {
                        lappend others $iterm
                    }
                }
                default {
                    lappend others $iterm
                }
            }
        }
        lappend records [list $net $driver $depth $gated $repeaters $registers $macros $others]
    }
    return $records
}

proc clock_cell_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "clock_tree: [$inst getName] has no output"
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# Late rising arrival at an iterm, in ns
proc late_arrival {iterm} {
    set value [get_property [sta::find_pin [iterm_name $iterm]] arrival_max_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
        error "clock_tree: no arrival at [iterm_name $iterm]"
    }
    return $value
}
