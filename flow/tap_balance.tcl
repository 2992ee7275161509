# Tap balance
# The trees below the taps differ in depth with their gated branches, and
# the routed trunks differ a little by channel, so each tap but the latest
# gets delay cells ahead of it until the middle of its registers' arrival
# range meets the latest tap's. Both clocks are aimed at the same time,
# which holds axi_clk level with core_clk. The clock tree step balances on
# placement estimates and the global route step again on its routes; cells
# put in earlier are kept, resized or taken out.

# Arrival counts from the clock's root buffer, so that the source latency
# that the constraints give axi_clk does not count.
proc tap_middle {name estimate} {
    set tap [[ord::get_db_block] findInst $name]
    estimate_parasitics $estimate
    regexp {^(core|axi)_clk} $name clock
    set root [get_property [sta::find_pin ${clock}_root/A] arrival_max_rise]
    set arrivals {}
    foreach record [walk_clock_tree [[$tap findITerm X] getNet]] {
        foreach iterm [lindex $record 5] {
            lappend arrivals [late_arrival $iterm]
        }
    }
    return [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0 - $root}]
}

# Delay cells between the trunk and a tap, nearest the trunk first
proc tap_delays {tap} {
    set cells {}
    set net [[$tap findITerm A] getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match "[$tap getName]_delay_*" [$driver getName]]} {
            break
        }
        set cells [linsert $cells 0 $driver]
        set net [[$driver findITerm A] getNet]
    }
    return $cells
}

proc set_held {objects held} {
    foreach object $objects {
        $object setDoNotTouch $held
    }
}

proc swap_cell {inst master} {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch $held
}

# Master for a cell ahead of a tap: the latest that does not pass the aim by
# more than the tolerance, else the earliest. Returns the master and the
# tap's middle with it.
proc pick_master {inst masters name estimate aim tolerance} {
    set db [ord::get_db]
    set best ""
    set best_middle 0.0
    set earliest ""
    set earliest_middle 1e9
    foreach master_name $masters {
        swap_cell $inst [$db findMaster $master_name]
        set middle [tap_middle $name $estimate]
        if {$middle <= $aim + $tolerance && ($best eq "" || $middle > $best_middle)} {
            set best $master_name
            set best_middle $middle
        }
        if {$middle < $earliest_middle} {
            set earliest $master_name
            set earliest_middle $middle
        }
    }
    if {$best eq ""} {
        set best $earliest
        set best_middle $earliest_middle
    }
    swap_cell $inst [$db findMaster $best]
    return [list $best $best_middle]
}

proc balance_taps {estimate resize_taps {aim ""}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set delay_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd1_1}
    set tap_masters {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}
    set tolerance 0.015

    set tap_names {}
    foreach inst [$block getInsts] {
        if {[regexp {^(core|axi)_clk_(north|south)_tap_[0-9]+$} [$inst getName]]} {
            lappend tap_names [$inst getName]
        }
    }
    if {[llength $tap_names] == 0} {
        error "tap_balance: no clock taps"
    }

    # The aim is the latest tap, with the delay cells that it has, unless an
    # earlier round set it
    if {$aim eq ""} {
        set aim 0.0
        foreach name $tap_names {
            set aim [expr {max($aim, [tap_middle $name $estimate])}]
        }
    }

    # A change at one tap moves its neighbours on the trunk a little, so the
    # taps are gone over twice.
    set added 0
    foreach pass {1 2} {
        foreach name $tap_names {
            set tap [$block findInst $name]
            set input [$tap findITerm A]
            set box [$tap getBBox]
            set middle($name) [tap_middle $name $estimate]

            # Last delay cell taken out where the tap is late, else resized
            set delays [tap_delays $tap]
            if {$middle($name) - $aim > $tolerance && [llength $delays] > 0} {
                set last [lindex $delays end]
                set feed [[$last findITerm A] getNet]
                set below [[$last findITerm X] getNet]
                set before [expr {abs($aim - $middle($name))}]
                set_held [list $feed $tap $last $below] 0
                $input disconnect
                $input connect $feed
                set error [expr {abs($aim - [tap_middle $name $estimate])}]
                if {$error < $before} {
                    odb::dbInst_destroy $last
                    odb::dbNet_destroy $below
                    set_held [list $feed $tap] 1
                    set delays [lrange $delays 0 end-1]
                } else {
                    $input disconnect
                    $input connect $below
                    set_held [list $feed $tap $last $below] 1
                }
                set middle($name) [tap_middle $name $estimate]
            }
            if {[llength $delays] > 0} {
                lassign [pick_master [lindex $delays end] $delay_masters $name $estimate $aim $tolerance] \
                    best middle($name)
            }

            # New delay cells while the tap is early
            set step [llength $delays]
            while {$aim - $middle($name) > $tolerance && $step < 16} {
                set feed [$input getNet]
                set delay [odb::dbInst_create $block [$db findMaster [lindex $delay_masters 0]] "${name}_delay_$step"]
                set below [odb::dbNet_create $block "${name}_delay_${step}_clock"]
                $below setSigType CLOCK
                $delay setLocation [$box xMin] [$box yMin]
                $delay setPlacementStatus PLACED
                set_held [list $feed $tap] 0
                [$delay findITerm A] connect $feed
                $input disconnect
                $input connect $below
                [$delay findITerm X] connect $below

                # The cell that keeps the tap nearest below the aim, or none if
                # none brings the tap nearer than it was
                set before [expr {abs($aim - $middle($name))}]
                lassign [pick_master $delay $delay_masters $name $estimate $aim $tolerance] best after
                set best_error [expr {abs($aim - $after)}]
                if {$best_error >= $before} {
                    $input disconnect
                    $input connect $feed
                    odb::dbInst_destroy $delay
                    odb::dbNet_destroy $below
                    set_held [list $feed $tap] 1
                    set middle($name) [tap_middle $name $estimate]
                    break
                }
                set_held [list $feed $tap $delay $below] 1
                set middle($name) [tap_middle $name $estimate]
                incr step
                incr added
            }

            # The tap's own size trims what is left
            if {!$resize_taps} {
                continue
            }
            set best [[$tap getMaster] getName]
            set best_error [expr {abs($aim - $middle($name))}]
            foreach master_name $tap_masters {
                swap_cell $tap [$db findMaster $master_name]
                set error [expr {abs($aim - [tap_middle $name $estimate])}]
                if {$error < $best_error} {
                    set best $master_name
                    set best_error $error
                }
            }
            swap_cell $tap [$db findMaster $best]
            set middle($name) [tap_middle $name $estimate]
        }
    }
    foreach name $tap_names {
        set tap [$block findInst $name]
        puts [format "tap_balance: %s registers centred at %.3f ns, %d delay cells, tap %s (aim %.3f)" \
                  $name [tap_middle $name $estimate] [llength [tap_delays $tap]] [[$tap getMaster] getName] $aim]
    }
    puts "tap_balance: $added delay cells added"
    return $aim
}
