# Tap and branch balance
# The trees below the taps differ in depth with their gated branches, and
# the routed trunks differ a little by channel. Delay cells even them out.
# Below each tap, from the leaves up, a branch (tree buffer or clock gate)
# whose latest register comes early gets cells ahead of it until that
# register meets the latest one of its siblings; then the same is done for
# the taps. Aligning the latest registers, not the middles, never moves the
# latest register of all, so every lateness is read once, before any cell
# goes in, and each branch is padded by its own lateness. What a delay cell
# cannot reach is left to a smaller tree buffer. Both clocks are aimed at
# the same time, which holds axi_clk level with core_clk. The clock tree and
# global route steps balance the taps alone, the routed step the branches
# too; chains from earlier steps are kept, resized or shortened.
#
# A cell put in changes the parasitics of the net that it joins, which the
# timer then reads as a bare wire. So a chain is judged by the delay from
# its first cell's input to the output of the branch behind it, never by
# the arrival behind that.
#
# A point is {instance input output}: a tap buffer (A, X), a clock gate
# (CLK, GCLK) or a tree buffer. Arrivals count from the clock's root buffer,
# so that the source latency that the constraints give axi_clk does not
# count.

set ::balance_masters {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1}

# Cells that were added, resized or reconnected, for the routed round
set ::balance_changed {}

proc pin_arrival {inst pin} {
    return [get_property [sta::find_pin "[$inst getName]/$pin"] arrival_max_rise]
}

proc delay_prefix {name} {
    return "[regsub -all {[^A-Za-z0-9]+} $name _]_delay"
}

# Delay cells ahead of a point, nearest the trunk first
proc point_delays {point} {
    lassign $point name input
    set prefix [delay_prefix $name]
    set cells {}
    set net [[[[ord::get_db_block] findInst $name] findITerm $input] getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match "${prefix}_*" [$driver getName]]} {
            break
        }
        set cells [linsert $cells 0 $driver]
        set net [[$driver findITerm A] getNet]
    }
    return $cells
}

# Delay from the entry of a point's chain, or its input where it has none,
# to its output: the chain and the point's own cell, whose delay the chain's
# slower edge changes too
proc point_span {point estimate} {
    lassign $point name input output
    if {$estimate ne ""} {
        estimate_parasitics $estimate
    }
    set inst [[ord::get_db_block] findInst $name]
    set cells [point_delays $point]
    if {[llength $cells] == 0} {
        set entry [pin_arrival $inst $input]
    } else {
        set entry [pin_arrival [lindex $cells 0] A]
    }
    return [expr {[pin_arrival $inst $output] - $entry}]
}

proc set_held {objects held} {
    foreach object $objects {
        $object setDoNotTouch $held
    }
}

proc swap_cell {inst master} {
    lappend ::balance_changed [$inst getName]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch $held
}

# The last cell of a chain takes the master that brings the span nearest
# the target.
proc fit_last_cell {point estimate target} {
    set db [ord::get_db]
    set last [lindex [point_delays $point] end]
    set best ""
    set best_error 1e9
    foreach master_name $::balance_masters {
        swap_cell $last [$db findMaster $master_name]
        set error [expr {abs([point_span $point $estimate] - $target)}]
        if {$error < $best_error} {
            set best $master_name
            set best_error $error
        }
    }
    swap_cell $last [$db findMaster $best]
    return [point_span $point $estimate]
}

# Every cell of a chain in turn takes the master that brings the span
# nearest the target, since one cell alone steps by 30 ps and more.
proc trim_chain {point estimate target} {
    set db [ord::get_db]
    set delay [point_span $point $estimate]
    foreach cell [point_delays $point] {
        set best [[$cell getMaster] getName]
        set best_error [expr {abs($delay - $target)}]
        foreach master_name $::balance_masters {
            swap_cell $cell [$db findMaster $master_name]
            set span [point_span $point $estimate]
            if {abs($span - $target) < $best_error} {
                set best $master_name
                set best_error [expr {abs($span - $target)}]
            }
        }
        swap_cell $cell [$db findMaster $best]
        set delay [point_span $point $estimate]
    }
    return $delay
}

proc add_cell {point} {
    set block [ord::get_db_block]
    lassign $point name input_pin
    set inst [$block findInst $name]
    set input [$inst findITerm $input_pin]
    set prefix [delay_prefix $name]
    set step 0
    while {[$block findInst "${prefix}_$step"] ne "NULL"} {
        incr step
    }
    set feed [$input getNet]
    set feed_held [$feed isDoNotTouch]
    set inst_held [$inst isDoNotTouch]
    set master [[ord::get_db] findMaster [lindex $::balance_masters 0]]
    set delay [odb::dbInst_create $block $master "${prefix}_$step"]
    set below [odb::dbNet_create $block "${prefix}_${step}_clock"]
    $below setSigType CLOCK
    set box [$inst getBBox]
    $delay setLocation [$box xMin] [$box yMin]
    $delay setPlacementStatus PLACED
    set_held [list $feed $inst] 0
    [$delay findITerm A] connect $feed
    $input disconnect
    $input connect $below
    [$delay findITerm X] connect $below
    $feed setDoNotTouch $feed_held
    $inst setDoNotTouch $inst_held
    set_held [list $delay $below] 1
    lappend ::balance_changed $name [$delay getName]
}

proc remove_last_cell {point} {
    set block [ord::get_db_block]
    lassign $point name input_pin
    set inst [$block findInst $name]
    set input [$inst findITerm $input_pin]
    set last [lindex [point_delays $point] end]
    set feed [[$last findITerm A] getNet]
    set below [[$last findITerm X] getNet]
    set feed_held [$feed isDoNotTouch]
    set inst_held [$inst isDoNotTouch]
    set_held [list $feed $inst $last $below] 0
    $input disconnect
    $input connect $feed
    odb::dbInst_destroy $last
    odb::dbNet_destroy $below
    $feed setDoNotTouch $feed_held
    $inst setDoNotTouch $inst_held
    lappend ::balance_changed $name
}

# Sets the span of a point as near the target as the cells allow. Returns
# the cells added.
proc set_chain {point estimate target} {
    set added 0
    set delay [point_span $point $estimate]
    if {[llength [point_delays $point]] > 0} {
        set delay [fit_last_cell $point $estimate $target]
    }

    # Shorter while a cell less comes nearer
    while {[llength [point_delays $point]] > 0 && $delay > $target} {
        set before $delay
        remove_last_cell $point
        set delay [point_span $point $estimate]
        if {[llength [point_delays $point]] > 0} {
            set delay [fit_last_cell $point $estimate $target]
        }
        if {abs($delay - $target) >= abs($before - $target)} {
            add_cell $point
            set delay [fit_last_cell $point $estimate $target]
            break
        }
    }

    # Longer while a cell more comes nearer
    while {$target - $delay > 0.01 && [llength [point_delays $point]] < 16} {
        set before $delay
        add_cell $point
        set delay [fit_last_cell $point $estimate $target]
        if {abs($delay - $target) >= abs($before - $target)} {
            remove_last_cell $point
            set delay $before
            break
        }
        incr added
    }
    if {[llength [point_delays $point]] > 1 && abs($delay - $target) > 0.008} {
        set delay [trim_chain $point $estimate $target]
    }
    return $added
}

# Latest register arrival below a point
proc point_latest {point estimate} {
    if {$estimate ne ""} {
        estimate_parasitics $estimate
    }
    set latest -1e9
    foreach record [walk_clock_tree [point_output $point]] {
        foreach iterm [lindex $record 5] {
            set latest [expr {max($latest, [late_arrival $iterm])}]
        }
    }
    return $latest
}

# A tree buffer made smaller delays its registers by a few tens of
# picoseconds, finer than a delay cell does, and changes no connection, so
# the timer reads it exactly. Only smaller sizes are tried, which need no
# room. Returns the delay gained.
proc trim_size {point estimate need} {
    lassign $point name
    set inst [[ord::get_db_block] findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_buf_([0-9]+)$} $master -> size]} {
        return 0.0
    }
    set db [ord::get_db]
    set base [point_latest $point $estimate]
    set best $master
    set best_gain 0.0
    foreach smaller {8 4 2} {
        if {$smaller >= $size} {
            continue
        }
        swap_cell $inst [$db findMaster sg13g2_buf_$smaller]
        set gain [expr {[point_latest $point $estimate] - $base}]
        if {abs($gain - $need) < abs($best_gain - $need)} {
            set best sg13g2_buf_$smaller
            set best_gain $gain
        }
    }
    swap_cell $inst [$db findMaster $best]
    return $best_gain
}

proc clock_taps {} {
    set taps {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(core|axi)_clk_(north|south)_tap_[0-9]+(_[0-9]+)?$} [$inst getName]]} {
            lappend taps [$inst getName]
        }
    }
    if {[llength $taps] == 0} {
        error "tap_balance: no clock taps"
    }
    return $taps
}

# The cell at the end of a chain of balance delay cells
proc chain_end {inst} {
    while {[regexp {_delay_[0-9]+$} [$inst getName]]} {
        set loads {}
        foreach iterm [[[clock_cell_output $inst] getNet] getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            break
        }
        set inst [[lindex $loads 0] getInst]
    }
    return $inst
}

# Branches of a net: the tree buffers and clock gates that it drives, past
# any balance chain
proc net_branches {net} {
    set branches {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [chain_end [$iterm getInst]]
        switch [clock_cell_kind [[$inst getMaster] getName]] {
            repeater {
                lappend branches [list [$inst getName] A [[[clock_cell_output $inst] getMTerm] getName]]
            }
            gate {
                if {[[$iterm getMTerm] getName] eq "CLK" || [$iterm getInst] ne $inst} {
                    lappend branches [list [$inst getName] CLK GCLK]
                }
            }
        }
    }
    return $branches
}

proc point_output {point} {
    lassign $point name input output
    return [[[[ord::get_db_block] findInst $name] findITerm $output] getNet]
}

# A spare clock gate's branch is padded when it comes early, but its flops
# set no aim: they take no clock in function, and the post-CTS step hangs
# each spare gate a little ahead of its tap's latest register.
proc spare_branch {branch} {
    return [string match spare_cg_* [lindex $branch 0]]
}

# Latest register arrival below every net of a tree, from the leaves up,
# spare branches aside
proc fill_latest {net} {
    set latest -1e9
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK"
            && [clock_cell_kind [[[$iterm getInst] getMaster] getName]] eq "register"} {
            set latest [expr {max($latest, [late_arrival $iterm])}]
        }
    }
    foreach branch [net_branches $net] {
        set below [fill_latest [point_output $branch]]
        if {![spare_branch $branch]} {
            set latest [expr {max($latest, $below)}]
        }
    }
    set ::latest([$net getName]) $latest
    return $latest
}

# The aim among siblings is the latest of those without a chain, which
# only the tree sets; where every one has a chain, the latest of all. A
# chain that overshot in an earlier round is shortened again.
proc branch_aim {branches} {
    set natural -1e9
    set all -1e9
    foreach branch $branches {
        if {[spare_branch $branch]} {
            continue
        }
        set latest $::latest([[point_output $branch] getName])
        set all [expr {max($all, $latest)}]
        if {[llength [point_delays $branch]] == 0} {
            set natural [expr {max($natural, $latest)}]
        }
    }
    return [expr {$natural > -1e8 ? $natural : $all}]
}

proc balance_branches {net estimate} {
    set added 0
    set branches {}
    foreach branch [net_branches $net] {
        incr added [balance_branches [point_output $branch] $estimate]
        if {$::latest([[point_output $branch] getName]) > -1e8} {
            lappend branches $branch
        }
    }
    # A spare branch's aim is its siblings' latest register, or, where it
    # has no sibling branch, the latest register on the net itself
    set spares 0
    foreach branch $branches {
        incr spares [spare_branch $branch]
    }
    if {[llength $branches] < 2 && $spares == 0} {
        return $added
    }
    set aim [branch_aim $branches]
    if {$spares > 0 && $aim < -1e8} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK"
                && [clock_cell_kind [[[$iterm getInst] getMaster] getName]] eq "register"} {
                set aim [expr {max($aim, [late_arrival $iterm])}]
            }
        }
    }
    if {$aim < -1e8} {
        return $added
    }
    foreach branch $branches {
        set lateness [expr {$aim - $::latest([[point_output $branch] getName])}]
        set delay [point_span $branch $estimate]
        if {$lateness > 0.02 || ([llength [point_delays $branch]] > 0 && abs($lateness) > 0.008)} {
            incr added [set_chain $branch $estimate [expr {$delay + $lateness}]]
            set lateness [expr {$lateness - ([point_span $branch $estimate] - $delay)}]
        }
        if {$lateness > 0.01} {
            trim_size $branch $estimate $lateness
        }
    }
    return $added
}

proc balance_taps {estimate branches} {
    set block [ord::get_db_block]
    if {$estimate ne ""} {
        estimate_parasitics $estimate
    }

    # Every lateness is read before any cell goes in
    array unset ::latest
    set aim -1e9
    set natural -1e9
    foreach name [clock_taps] {
        regexp {^(core|axi)_clk} $name clock
        set root [pin_arrival [$block findInst ${clock}_root] A]
        set tap_latest($name) [expr {[fill_latest [point_output [list $name A X]]] - $root}]
        set aim [expr {max($aim, $tap_latest($name))}]
        if {[llength [point_delays [list $name A X]]] == 0} {
            set natural [expr {max($natural, $tap_latest($name))}]
        }
    }
    if {$natural > -1e8} {
        set aim $natural
    }

    set added 0
    if {$branches} {
        foreach name [clock_taps] {
            incr added [balance_branches [point_output [list $name A X]] $estimate]
        }
    }
    foreach name [clock_taps] {
        set point [list $name A X]
        set lateness [expr {$aim - $tap_latest($name)}]
        set delay [point_span $point $estimate]
        if {$lateness > 0.015 || ([llength [point_delays $point]] > 0 && abs($lateness) > 0.008)} {
            incr added [set_chain $point $estimate [expr {$delay + $lateness}]]
            set lateness [expr {$lateness - ([point_span $point $estimate] - $delay)}]
        }
        if {$lateness > 0.01} {
            trim_size $point $estimate $lateness
        }
    }
    puts [format "tap_balance: %d delay cells added, latest register at %.3f ns" $added $aim]
    return $added
}

# Sizes on the routed wires
# A cell that only changes its size keeps its nets and their parasitics, so
# the timer reads a trial as it will be, within the pin moves. A size that
# gives any clock pin below it an edge over size_slew_limit is not taken.
# At 0.20 ns at the slow corner a trimmed leaf stays near 0.14 ns at
# typical, under sign-off's 150 ps; at 0.17 ns the trim stopped at 157 ps of
# skew on a trial base with the leaves sized to their load, and at 0.20 ns
# it reached 148 ps.
set ::size_slew_limit 0.20

# Worst edge at the loads of a cell's output
proc output_slew {inst} {
    set worst 0.0
    foreach iterm [[[clock_cell_output $inst] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            set worst [expr {max($worst, [get_property [sta::find_pin [iterm_name $iterm]] slew_max_rise])}]
        }
    }
    return $worst
}

# Outliers of the routed tree
# After the balance, whole branches (a gate's registers, a leaf's) can stand
# 20 to 40 ps outside the rest, while the smallest delay cell adds about
# 100 ps. Each round takes the earliest and the latest register, tries every
# size of each buffer on its way up to the tap, a gate's buffers together,
# and keeps the one size that narrows the register spread of its clock most.
# Rounds end when none does. Aligning every branch by sizes instead, from the
# leaves up, moved each branch's siblings through their shared parent and
# widened the spread.
proc clock_register_pins {clock} {
    set pins {}
    foreach record [walk_clock_tree [[[ord::get_db_block] findBTerm $clock] getNet]] {
        foreach iterm [lindex $record 5] {
            set pin [sta::find_pin [iterm_name $iterm]]
            set ::pin_iterm($pin) $iterm
            lappend pins $pin
        }
    }
    return $pins
}

# Spread of the arrivals, the registers at its two ends, and a score that
# also counts the registers within 3 ps of either end, a picosecond for a
# thousand, so that a round can move one of several branches that tie at an
# end
proc pins_spread {pins {ends 1}} {
    set arrivals {}
    foreach pin $pins {
        lappend arrivals [list [get_property $pin arrival_max_rise] $pin]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set low [lindex $arrivals 0 0]
    set high [lindex $arrivals end 0]
    set near 0
    foreach entry $arrivals {
        if {[lindex $entry 0] < $low + 0.003 || [lindex $entry 0] > $high - 0.003} {
            incr near
        }
    }
    set low_pins [lmap entry [lrange $arrivals 0 [expr {$ends - 1}]] {lindex $entry 1}]
    set high_pins [lmap entry [lrange $arrivals end-[expr {$ends - 1}] end] {lindex $entry 1}]
    return [list [expr {$high - $low}] $low_pins $high_pins [expr {$high - $low + 0.000001 * $near}]]
}

# Buffers, or a gate's buffers together, on the way from a register up to its tap
proc path_handles {pin} {
    set block [ord::get_db_block]
    set handles {}
    set net [$::pin_iterm($pin) getNet]
    for {set depth 0} {$depth < 6} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [regexp {_tap_[0-9]+(_[0-9]+)?$} [$driver getName]]} {
            break
        }
        set kind [clock_cell_kind [[$driver getMaster] getName]]
        if {$kind eq "repeater"} {
            lappend handles [list $driver]
            set net [[$driver findITerm A] getNet]
        } elseif {$kind eq "gate"} {
            set below {}
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                    lappend below [$iterm getInst]
                }
            }
            if {[llength $below] > 1} {
                lappend handles $below
            }
            set net [[$driver findITerm CLK] getNet]
        } else {
            break
        }
    }
    return $handles
}

proc trim_outliers {clock rounds} {
    set db [ord::get_db]
    set pins [clock_register_pins $clock]
    set before [lindex [pins_spread $pins] 0]
    array unset start
    for {set round 0} {$round < $rounds} {incr round} {
        lassign [pins_spread $pins 40] spread low_pins high_pins score
        set handles {}
        foreach pin [concat $low_pins $high_pins] {
            foreach handle [path_handles $pin] {
                if {$handle ni $handles} {
                    lappend handles $handle
                }
            }
        }
        set best ""
        set best_score [expr {$score - 0.000002}]
        foreach cells $handles {
            set originals [lmap cell $cells {$cell getMaster}]
            set masters {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
            if {[regexp {_delay_[0-9]+$} [[lindex $cells 0] getName]]} {
                lappend masters sg13g2_buf_1 sg13g2_dlygate4sd1_1
            }
            foreach master_name $masters {
                if {[llength $cells] == 1 && $master_name eq [[lindex $originals 0] getName]} {
                    continue
                }
                foreach cell $cells {
                    swap_cell $cell [$db findMaster $master_name]
                }
                lassign [pins_spread $pins] trial_spread - - trial
                set slew 0.0
                foreach cell $cells {
                    set slew [expr {max($slew, [output_slew $cell])}]
                }
                if {$trial < $best_score && $trial_spread <= $spread + 0.0002 && $slew <= $::size_slew_limit} {
                    set best [list $cells $master_name]
                    set best_score $trial
                }
                foreach cell $cells original $originals {
                    swap_cell $cell $original
                }
            }
        }
        if {$best eq ""} {
            break
        }
        lassign $best cells master_name
        foreach cell $cells {
            if {![info exists start([$cell getName])]} {
                set start([$cell getName]) [[$cell getMaster] getName]
            }
            swap_cell $cell [$db findMaster $master_name]
        }
    }
    set changed {}
    foreach name [array names start] {
        if {[[[[ord::get_db_block] findInst $name] getMaster] getName] ne $start($name)} {
            lappend changed $name
        }
    }
    set ::balance_changed $changed
    puts [format "tap_balance: %s register spread %.3f to %.3f ns in %d rounds, %d cells resized" $clock \
              $before [lindex [pins_spread $pins] 0] $round [llength $changed]]
    return [llength $changed]
}
