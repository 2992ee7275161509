# Clock tree plan on the built tree, then timing repair

source [file join [file dirname [info script]] clock_tree.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_root [[$block findBTerm core_clk] getNet]
set axi_root [[$block findBTerm axi_clk] getNet]

proc register_arrivals {root} {
    set arrivals {}
    foreach record [walk_clock_tree $root] {
        foreach iterm [lindex $record 5] {
            lappend arrivals [late_arrival $iterm]
        }
    }
    return $arrivals
}

proc mean_register_arrival {root} {
    set arrivals [register_arrivals $root]
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc report_spread {root step} {
    set arrivals [register_arrivals $root]
    puts [format "post_cts: core_clk registers %.3f to %.3f ns %s" \
              [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $step]
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

# Distance from a point to the nearest pin of a net, and that pin's place
proc nearest_pin {net x y} {
    set best [list 1e12 $x $y]
    foreach iterm [$net getITerms] {
        lassign [iterm_location $iterm] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < [lindex $best 0]} {
            set best [list $distance $px $py]
        }
    }
    return $best
}

# Orders two pins by x
proc compare_x {a b} {
    return [expr {[lindex [iterm_location $a] 0] - [lindex [iterm_location $b] 0]}]
}

# Tree delays alone
# Source latency is set aside until the constraints are read again.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
estimate_parasitics -placement
report_spread $core_root "as built"

# Leaf buffers sized to their load
# The builder drove most leaves with its largest buffer: on release 1.3,
# 1,592 of the 2,385 leaves were buf_16, and the trees below the taps and
# gates drew 32.27 mW. Each leaf that drives registers alone now takes the
# smallest buffer whose slew at its registers' clock pins stays within
# 0.13 ns at the slow corner on placement estimates. That leaves room for
# the routed wires under the sign-off limit of 150 ps at typical, where
# slews are about 0.7 of slow. Reserved ECO leaves keep their buffer. The
# smallest size is buf_4, so that the routed trim can still slow an early
# leaf by a size: with buf_2 leaves it had nothing left to trim early
# branches with, and left 179 ps of skew at slow on a trial base.
set leaf_slew_limit 0.13
set leaf_masters {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc leaf_worst_slew {registers} {
    set worst 0.0
    foreach iterm $registers {
        set slew [get_property [sta::find_pin [iterm_name $iterm]] slew_max]
        set worst [expr {max($worst, $slew)}]
    }
    return $worst
}

set leaf_sizes {}
foreach root [list $core_root $axi_root] {
    foreach record [walk_clock_tree $root] {
        lassign $record net driver depth gated repeaters registers macros others
        if {$driver eq "NULL" || [llength $registers] == 0 || [llength $repeaters] > 0
            || [llength $macros] > 0 || [llength $others] > 0} {
            continue
        }
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst isDoNotTouch]
            || [string match eco_leaf_* [$inst getName]]} {
            continue
        }
        set chosen ""
        foreach master_name $leaf_masters {
            $inst swapMaster [$db findMaster $master_name]
            if {[leaf_worst_slew $registers] <= $leaf_slew_limit} {
                set chosen $master_name
                break
            }
        }
        if {$chosen eq ""} {
            set chosen [lindex $leaf_masters end]
            $inst swapMaster [$db findMaster $chosen]
        }
        dict incr leaf_sizes $chosen
    }
}
foreach master_name $leaf_masters {
    if {[dict exists $leaf_sizes $master_name]} {
        puts "post_cts: [dict get $leaf_sizes $master_name] leaves on $master_name"
    }
}
estimate_parasitics -placement
report_spread $core_root "with the leaves sized"

# Fanout of the tap nets
# The builder can leave more than the kit's eight loads on the root of a
# tree that it builds below a given net, and the clock gates' copies by
# region hang on their tap nets as well. A tap's net gives its loads past
# eight to copies of the tap on the tap's own input, eight each at most, in
# order of x, so that they keep their depth; each copy is a tap of its own
# to the balance below (named after the tap with a number). A buffer in
# series would put its loads a level later, and the balance pads every
# other branch and tap to the latest register. Any other net keeps its
# first loads and gives the rest to new buffers on it, at most eight each,
# in order of x, so that the net keeps eight loads with the buffers; the
# balance below evens out the extra level.
set split_master [$db findMaster sg13g2_buf_16]
proc move_loads {group driver net below} {
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
        lassign [iterm_location $iterm] x y
        incr sum_x $x
        incr sum_y $y
        set inst [$iterm getInst]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $below
        $inst setDoNotTouch $held
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$driver findITerm A] connect $net
    $net setDoNotTouch $held
    [$driver findITerm X] connect $below
    return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}
foreach root [list $core_root $axi_root] {
    foreach record [walk_clock_tree $root] {
        lassign $record net driver
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] <= 8 || $net eq $root} {
            continue
        }
        set tap [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
        if {$tap ne "NULL" && [regexp {^(core|axi)_clk_(north|south)_tap_[0-9]+$} [$tap getName]]} {
            set sorted [lsort -command [list compare_x] $loads]
            set drivers [expr {([llength $loads] + 7) / 8}]
            set size [expr {([llength $loads] + $drivers - 1) / $drivers}]
            set feed [[$tap findITerm A] getNet]
            for {set index 1} {$index < $drivers} {incr index} {
                set group [lrange $sorted [expr {$index * $size}] [expr {$index * $size + $size - 1}]]
                set name "[$tap getName]_$index"
                set copy [odb::dbInst_create $block [$tap getMaster] $name]
                set below [odb::dbNet_create $block "${name}_clock"]
                $below setSigType CLOCK
                move_loads $group $copy $feed $below
                set location [$tap getLocation]
                $copy setLocation [lindex $location 0] [lindex $location 1]
                $copy setPlacementStatus PLACED
                $copy setDoNotTouch [$tap isDoNotTouch]
                $below setDoNotTouch [$net isDoNotTouch]
                puts "post_cts: [llength $group] of the [llength $loads] loads of [$net getName] moved to the tap copy $name"
            }
            continue
        }
        set buffers [expr {([llength $loads] - 8 + 6) / 7}]
        set keep [expr {8 - $buffers}]
        set moved [lrange $loads $keep end]
        if {$buffers > 1} {
            set moved [lsort -command [list compare_x] $moved]
        }
        for {set index 0} {$index < $buffers} {incr index} {
            set group [lrange $moved [expr {$index * 8}] [expr {$index * 8 + 7}]]
            set name [expr {$index == 0 ? "[$net getName]_split" : "[$net getName]_split_$index"}]
            set buffer [odb::dbInst_create $block $split_master $name]
            set below [odb::dbNet_create $block "${name}_clock"]
            $below setSigType CLOCK
            lassign [move_loads $group $buffer $net $below] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            puts "post_cts: [llength $group] of the [llength $loads] loads of [$net getName] moved to $name"
        }
    }
}

estimate_parasitics -placement
report_spread $core_root "with the tap nets split"

# Latest registers before the SRAM taps and spare gates join the tree
proc latest_below {net} {
    set latest -1e12
    foreach arrival [register_arrivals $net] {
        set latest [expr {max($latest, $arrival)}]
    }
    return $latest
}
set ::latest_limit [dict create core_clk [latest_below $core_root] axi_clk [latest_below $axi_root]]
puts [format "post_cts: latest registers before the SRAM taps and spare gates: core_clk %.3f ns, axi_clk %.3f ns" \
          [dict get $::latest_limit core_clk] [dict get $::latest_limit axi_clk]]

# SRAM clock taps
# Each SRAM clock pin is fed by a buffer that stands beside a net of its own
# clock's tree, the ungated core_clk tree or the subtree of its clock gate,
# so that the tree sees one more pin and the buffer drives the long wire.
# Nets driven by a clock gate are left out, because the weak gate would slow
# all its registers.
# The nets that promise a lead of about 0.4 ns over the register leaves at
# the slow corner are tried in turn, and the buffer stays on the one
# measured nearest to it.
set sram_lead 0.4
set cell_delay 0.15
set wire_delay 0.0003
set trials 8
set reach 900.0
set register_mean [mean_register_arrival $core_root]
set target [expr {$register_mean - $sram_lead}]

proc tap_candidates {root} {
    set candidates {}
    foreach record [walk_clock_tree $root] {
        lassign $record net driver depth gated repeaters registers macros
        if {[llength $macros] > 0} {
            continue
        }
        if {$driver eq "NULL"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
        }
        if {$driver ne "NULL" && !$gated
            && [clock_cell_kind [[[$driver getInst] getMaster] getName]] ne "gate"} {
            lappend candidates [list $net [late_arrival $driver]]
        }
    }
    return $candidates
}

# A net that takes an SRAM tap or a spare gate carries more load, which
# delays every register below it, and the tap balance then pads every other
# branch to the latest register. So each trial also reads the latest
# register below the net that it joins, and one that stays within its
# clock's latest register before these attachments beats any that goes
# past it; among those that go past, the least rise wins.
proc latest_over {net clock} {
    return [expr {max(0.0, [latest_below $net] - [dict get $::latest_limit $clock])}]
}
# Whether a trial (rise past the limit, miss of its own aim) beats the best
proc better_trial {over miss best_over best_miss} {
    if {abs($over - $best_over) > 0.0005} {
        return [expr {$over < $best_over}]
    }
    return [expr {$miss < $best_miss}]
}

set halo [expr {round(10.0 * $dbu)}]
set index 0
foreach entry $::sram_clock_pins {
    lassign $entry name gate_name
    if {$gate_name eq ""} {
        set candidates [tap_candidates $core_root]
    } else {
        set candidates [tap_candidates [[[$block findInst $gate_name] findITerm GCLK] getNet]]
    }
    set macro [$block findInst $name]
    set pin [$macro findITerm A_CLK]
    lassign [iterm_location $pin] x y
    set box [$macro getBBox]
    if {$y - [$box yMin] < [$box yMax] - $y} {
        set y [expr {[$box yMin] - $halo}]
    } else {
        set y [expr {[$box yMax] + $halo}]
    }

    set drive [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] "sram_clock_drive_$index"]
    $drive setPlacementStatus PLACED
    set input [$drive findITerm A]
    set net [odb::dbNet_create $block "sram_clock_$index"]
    $net setSigType CLOCK
    [$drive findITerm X] connect $net
    $pin connect $net

    set ranked {}
    foreach candidate $candidates {
        lassign $candidate tree_net arrival
        if {[load_count $tree_net] >= 8} {
            continue
        }
        lassign [nearest_pin $tree_net $x $y] distance near_x near_y
        if {$distance > $reach * $dbu} {
            continue
        }
        set guess [expr {$arrival + $cell_delay + $wire_delay * $distance / double($dbu)}]
        lappend ranked [list [expr {abs($guess - $target)}] $tree_net $near_x $near_y]
    }
    if {[llength $ranked] == 0} {
        error "post_cts: no tree net within $reach um of $name has room for its clock tap"
    }
    set best ""
    set best_error 1e12
    set best_over 1e12
    foreach trial [lrange [lsort -real -index 0 $ranked] 0 [expr {$trials - 1}]] {
        lassign $trial guess tree_net near_x near_y
        $drive setLocation $near_x $near_y
        $input connect $tree_net
        estimate_parasitics -placement
        set lead [expr {$register_mean - [late_arrival $pin]}]
        set over [latest_over $tree_net core_clk]
        if {[better_trial $over [expr {abs($lead - $sram_lead)}] $best_over $best_error]} {
            set best $trial
            set best_error [expr {abs($lead - $sram_lead)}]
            set best_over $over
        }
        $input disconnect
    }
    lassign $best guess tree_net near_x near_y
    $drive setLocation $near_x $near_y
    $input connect $tree_net
    estimate_parasitics -placement
    puts [format "post_cts: %s/A_CLK leads the registers by %.3f ns from %s, latest register below it %+.3f ns past the limit" \
              $name [expr {$register_mean - [late_arrival $pin]}] [$tree_net getName] $best_over]
    incr index
}
detailed_placement
estimate_parasitics -placement
report_spread $core_root "with the SRAM taps"

# Spare gates' enable flops on the nearest leaves
# A leaf is a tree net that clocks registers and no other tree cell, below
# no clock gate; the flop takes the nearest one of its clock with room for
# one more load, and so the arrival of that leaf's registers. The leaves
# over the ECO regions are kept for the ECOs' registers.
foreach name $::spare_enable_flops {
    set flop [$block findInst $name]
    set clock_pin [$flop findITerm CLK]
    set root [expr {[string match spare_cg_axi_clk_* $name] ? $axi_root : $core_root}]
    lassign [iterm_location $clock_pin] x y
    set best ""
    set best_distance 1e15
    foreach record [walk_clock_tree $root] {
        lassign $record net driver depth gated repeaters registers macros
        if {$gated || [llength $registers] == 0 || [llength $repeaters] > 0 || [llength $macros] > 0
            || [load_count $net] >= 8 || [$net isDoNotTouch] || $driver eq "NULL"
            || [string match eco_leaf_* [[$driver getInst] getName]]} {
            continue
        }
        lassign [nearest_pin $net $x $y] distance
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "post_cts: no leaf of its clock has room for $name"
    }
    $clock_pin connect $best
    puts [format "post_cts: %s on %s, %.1f um from its nearest pin" $name [$best getName] [expr {$best_distance / double($dbu)}]]
}

# Spare clock gates on the tree
# The spare gates left their tap nets before the tap trees were built
# (flow/pre_cts.tcl), since each one's tree spans its whole tap region and
# the builder padded every other branch of the tap to it. Each gate now
# joins a net of its clock's tap trees, with room for one more load and
# within reach, whose arrival brings its latest spare flop nearest 100 ps
# ahead of the latest register of that net's tap. The tap balance then
# moves the tap's registers and the spare flops together; on the routed
# tree it pads a spare gate that comes early, but it never aims another
# branch or tap at one and cannot mend one that comes late
# (flow/tap_balance.tcl). The lead covers the placement estimate's error on
# the long spare trees: aimed 50 ps ahead, the compare stage's spare flops
# came after every other register once routed, and set 178 ps of skew at
# the slow corner. A tap whose own
# registers are all near its root can be too early for any spare tree, so a
# gate may join a neighbouring tap's tree, and a guess that comes late
# counts four times. The delay from the gate's clock pin to its latest flop
# is read once on the nearest candidate; the best guesses are then tried in
# turn.
proc spare_gate_latest {gate} {
    set latest -1e12
    foreach record [walk_clock_tree [[$gate findITerm GCLK] getNet]] {
        foreach iterm [lindex $record 5] {
            set latest [expr {max($latest, [late_arrival $iterm])}]
        }
    }
    return $latest
}

proc spare_miss {arrival target} {
    set miss [expr {$arrival - $target}]
    return [expr {$miss > 0 ? 4.0 * $miss : -$miss}]
}

set spare_trials 6
set spare_reach 600.0
set spare_lead 0.10

# Each tap's net and aim, before any spare gate joins
set spare_tap_nets {}
foreach inst [$block getInsts] {
    if {[regexp {^(core|axi)_clk_(north|south)_tap_[0-9]+(_[0-9]+)?$} [$inst getName] -> clock]} {
        set net [[clock_cell_output $inst] getNet]
        set latest -1e12
        foreach arrival [register_arrivals $net] {
            set latest [expr {max($latest, $arrival)}]
        }
        lappend spare_tap_nets [list ${clock}_clk $net [expr {$latest - $spare_lead}]]
    }
}

foreach entry $::spare_gate_taps {
    lassign $entry gate_name tap_name
    set gate [$block findInst $gate_name]
    set clock_pin [$gate findITerm CLK]
    regexp {^spare_cg_((core|axi)_clk)_} $gate_name -> clock
    lassign [iterm_location $clock_pin] x y

    set nearby {}
    foreach tap $spare_tap_nets {
        lassign $tap tap_clock tap_net target
        if {$tap_clock ne $clock} {
            continue
        }
        foreach candidate [tap_candidates $tap_net] {
            lassign $candidate tree_net arrival
            if {[load_count $tree_net] >= 8 || [$tree_net isDoNotTouch]} {
                continue
            }
            lassign [nearest_pin $tree_net $x $y] distance
            if {$distance > $spare_reach * $dbu} {
                continue
            }
            lappend nearby [list $distance $tree_net $arrival $target]
        }
    }
    if {[llength $nearby] == 0} {
        error "post_cts: no tree net within $spare_reach um of $gate_name has room for it"
    }
    lassign [lindex [lsort -real -index 0 $nearby] 0] distance tree_net
    $clock_pin connect $tree_net
    estimate_parasitics -placement
    set below [expr {[spare_gate_latest $gate] - [late_arrival $clock_pin]}]
    $clock_pin disconnect

    set ranked {}
    foreach candidate $nearby {
        lassign $candidate distance tree_net arrival target
        set guess [expr {$arrival + $wire_delay * $distance / double($dbu) + $below}]
        lappend ranked [list [spare_miss $guess $target] $tree_net $target]
    }
    set best ""
    set best_miss 1e12
    set best_over 1e12
    foreach trial [lrange [lsort -real -index 0 $ranked] 0 [expr {$spare_trials - 1}]] {
        lassign $trial guess tree_net target
        $clock_pin connect $tree_net
        estimate_parasitics -placement
        set latest [spare_gate_latest $gate]
        set miss [spare_miss $latest $target]
        set over [latest_over $tree_net $clock]
        if {[better_trial $over $miss $best_over $best_miss]} {
            set best [list $tree_net [expr {$latest - $target}] $target $over]
            set best_miss $miss
            set best_over $over
        }
        $clock_pin disconnect
    }
    lassign $best tree_net offset target over
    $clock_pin connect $tree_net
    puts [format "post_cts: %s on %s (was on %s), latest spare flop %+.3f ns from its aim of %.3f ns, latest register below it %+.3f ns past the limit" \
              $gate_name [$tree_net getName] $tap_name $offset $target $over]
}
estimate_parasitics -placement
report_spread $core_root "with the spare gates"

# Tap balance, on placement estimates
source [file join [file dirname [info script]] tap_balance.tcl]
balance_taps -placement 0
detailed_placement
estimate_parasitics -placement
report_spread $core_root "with the taps balanced"

set core_mean [mean_register_arrival $core_root]
set axi_mean [mean_register_arrival $axi_root]
puts [format "post_cts: register arrival means core_clk %.3f ns, axi_clk %.3f ns" $core_mean $axi_mean]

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

# Spares as inserted
source [file join [file dirname [info script]] spare_check.tcl]
