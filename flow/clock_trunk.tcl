# Clock trunks along the channels, with tap drivers for the tree builder
#
# Each clock enters at its west pin. A root buffer beside the pin feeds a chain
# of repeaters along each channel to its middle, where the trunk splits in halves down to the taps.
# Every way from the pin to a tap has the same cells and the same wire
# lengths, so the taps are matched by construction and stay matched at every
# corner. The builder works only below the taps and below the clock gates.
# The channels, the tap regions and the clock gates' copies come from
# flow/clock_regions.tcl, which pre_cts.tcl sources first.
#
# axi_clk follows the same cells and wire lengths as core_clk down to the
# taps that serve its registers, so the two clocks arrive together without
# delay cells at the axi_clk root.

# The flow sources this file inside a procedure, and the procedures below
# share these settings.
global channel_y core_left tap_pitch taps_per_channel tap_positions trunk_master longest_segment

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set trunk_master [$db findMaster sg13g2_buf_16]
set tap_master [$db findMaster sg13g2_buf_16]
# Repeaters along the spines at most 800 um apart. At 1200 um the input of
# the first spine repeater saw a 356 ps edge at the slow corner, and the
# mean register insertion was 2.863 ns; at 800 um it was 2.813 ns with the
# register skew 15 ps lower (runs/17_release_1_2.rst).
set longest_segment 800.0

proc micron_point {x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}

proc place_buffer {name master x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    lassign [micron_point $x $y] px py
    $inst setLocation $px $py
    $inst setPlacementStatus PLACED
    return $inst
}

# A buffer driven from net, placed at x y, with a new net on its output
proc add_stage {clock name master net x y} {
    set block [ord::get_db_block]
    set inst [place_buffer "${clock}_${name}" $master $x $y]
    set output [odb::dbNet_create $block "${clock}_${name}_clock"]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    lappend ::trunk_cells [$inst getName]
    lappend ::trunk_nets [$output getName]
    return $output
}

# Repeaters along a straight run from (x0 y) to (x1 y), ending in one at x1
proc add_run {clock name master net x0 x1 y} {
    set steps [expr {max(1, int(ceil(abs($x1 - $x0) / $::longest_segment - 1e-6)))}]
    for {set step 1} {$step <= $steps} {incr step} {
        set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
        set net [add_stage $clock "${name}_$step" $master $net $x $y]
    }
    return $net
}

# Halving from the split point down to the taps. Returns {tap_x net} pairs
# for the taps in use only.
proc add_halves {clock channel net centre half wanted} {
    set pairs {}
    if {$half < $::tap_pitch / 2.0 + 1.0} {
        foreach x $wanted {
            if {abs($x - $centre) < 1.0} {
                lappend pairs [list $x $net]
            }
        }
        return $pairs
    }
    foreach side {-1 1} {
        set child [expr {$centre + $side * $half / 2.0}]
        set used 0
        foreach x $wanted {
            if {abs($x - $child) < $half / 2.0} {
                set used 1
            }
        }
        if {!$used} {
            continue
        }
        set name [format "%s_%d" $channel [expr {round($child)}]]
        set branch [add_run $clock $name $::trunk_master $net $centre $child $::channel_y($channel)]
        lappend pairs {*}[add_halves $clock $channel $branch $child [expr {$half / 2.0}] $wanted]
    }
    return $pairs
}

# Sinks of a clock: every load on its port net
proc port_sinks {clock} {
    set sinks {}
    set net [[[ord::get_db_block] findBTerm $clock] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# The ECO leaves are dont_touch, which also holds their pins
proc move_sink {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    if {$held} {
        $inst setDoNotTouch 0
    }
    $iterm disconnect
    $iterm connect $net
    if {$held} {
        $inst setDoNotTouch 1
    }
}

set ::trunk_cells {}
set ::trunk_nets {}
set ::tap_nets {}

foreach clock {core_clk axi_clk} {
    set sinks [port_sinks $clock]
    set port_net [[$block findBTerm $clock] getNet]

    # Taps that this clock needs
    set wanted(north) {}
    set wanted(south) {}
    set groups [dict create]
    foreach iterm $sinks {
        lassign [nearest_tap $iterm] channel x
        if {$x ni $wanted($channel)} {
            lappend wanted($channel) $x
        }
        dict lappend groups "$channel [expr {round($x)}]" $iterm
    }

    # Root beside the pin, and a riser into each channel in use
    set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    set root_x [expr {$core_left + 10.0}]
    set root_net [add_stage $clock root $trunk_master $port_net $root_x $pin_y]

    set tap_count 0
    foreach channel {north south} {
        if {[llength $wanted($channel)] == 0} {
            continue
        }
        set spine [add_run $clock "${channel}_spine" $trunk_master $root_net $root_x $split_x $channel_y($channel)]
        foreach pair [add_halves $clock $channel $spine $split_x [expr {$width / 2.0}] $wanted($channel)] {
            lassign $pair x net
            set tap [add_stage $clock "${channel}_tap_[expr {round($x)}]" $tap_master $net $x $channel_y($channel)]
            set ::trunk_nets [lrange $::trunk_nets 0 end-1]
            foreach iterm [dict get $groups "$channel [expr {round($x)}]"] {
                move_sink $iterm $tap
            }
            lappend ::tap_nets [$tap getName]
            incr tap_count
        }
    }
    puts "clock_trunk: $clock has [llength $sinks] loads at the pin, now on $tap_count taps"
}

foreach name $::trunk_cells {
    set_dont_touch $name
}
foreach name $::trunk_nets {
    set_dont_touch $name
}

# Trunk wires at the layers' own width and twice their spacing
# Run 25 routed them at twice the width and spacing, and gave core_clk
# register skew of 146 ps at the slow corner with 2.789 ns of mean
# insertion. Without the rule (run 26) the base gave 105 ps and 2.735 ns,
# but wires that ECO (a) routed beside the trunks made it 26 ps wider. At
# the width of the layers and twice their spacing (a trial on run 26's
# commit) the base gave 110 ps and 2.759 ns, and the ECO revisions 104 and
# 111 ps.
create_ndr -name clock_trunk -spacing {Metal2:Metal5 0.42}
foreach name $::trunk_nets {
    assign_ndr -ndr clock_trunk -net $name
}
puts "clock_trunk: [llength $::trunk_cells] trunk buffers, [llength $::tap_nets] tap nets"
