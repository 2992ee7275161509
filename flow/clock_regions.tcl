# Tap regions, and the clock gates split by region
#
# Each channel is cut into eight equal parts along x, one for each tap, and
# every sink belongs to the tap of its channel and part. The trunks and the
# gate copies below both use these regions.

# The flow sources this file inside a procedure, and the procedures below
# share these settings.
global channel_y core_left tap_pitch taps_per_channel tap_positions

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set taps_per_channel 8

# Channels
# The trunks run along the middle of the free band of each channel: between
# the centre macro row and the north row, and between the south macros and
# the centre row.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set middle_y [expr {($core_bottom + $core_top) / 2.0}]

set centre_bottom $core_top
set centre_top $core_bottom
set north_bottom $core_top
set south_top $core_bottom
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set bottom [expr {[$box yMin] / double($dbu)}]
    set top [expr {[$box yMax] / double($dbu)}]
    if {$bottom <= $middle_y && $top >= $middle_y - 100.0 && $bottom > $core_bottom + 1.0} {
        set centre_bottom [expr {min($centre_bottom, $bottom)}]
        set centre_top [expr {max($centre_top, $top)}]
    } elseif {$bottom > $middle_y} {
        set north_bottom [expr {min($north_bottom, $bottom)}]
    } else {
        set south_top [expr {max($south_top, $top)}]
    }
}
set channel_y(north) [expr {($centre_top + $north_bottom) / 2.0}]
set channel_y(south) [expr {($south_top + $centre_bottom) / 2.0}]
puts [format "clock_regions: trunks at y = %.1f um (north) and %.1f um (south)" \
          $channel_y(north) $channel_y(south)]

set width [expr {$core_right - $core_left}]
set tap_pitch [expr {$width / $taps_per_channel}]
set split_x [expr {$core_left + $width / 2.0}]


# Tap positions: the middle of each of the channel's equal parts
set tap_positions {}
for {set index 0} {$index < $taps_per_channel} {incr index} {
    lappend tap_positions [expr {$core_left + ($index + 0.5) * $tap_pitch}]
}


# Nearest tap for a sink: its channel by height, its tap by x
proc nearest_tap {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set channel [expr {$y >= ($::channel_y(north) + $::channel_y(south)) / 2.0 ? "north" : "south"}]
    set index [expr {int(floor(($x - $::core_left) / $::tap_pitch))}]
    set index [expr {max(0, min($::taps_per_channel - 1, $index))}]
    return [list $channel [lindex $::tap_positions $index]]
}

# Clock gates by region
# A gate whose registers lie in more than one tap region drives one tree
# that spans them all from wherever the gate stands: the slice-3 gate's tree
# spread its registers over 100 ps and 1,450 um. So the gate keeps the region
# with the most of its sinks, and a copy of it is made for each other
# region, placed at the middle of that region's sinks, on the gate's own
# inputs. The copies share the enable and the test enable, so each register
# sees the same gated clock as before. They are marked as timing cells, which
# the ECO stages' netlist update keeps.
proc sink_centre {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

set gates {}
foreach inst [$block getInsts] {
    if {!$::env(CLOCK_GATE_REGIONS)} {
        break
    }
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set split_gates 0
set gate_copies 0
foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    set groups [dict create]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [nearest_tap $iterm] channel x
            dict lappend groups "${channel}_[expr {round($x)}]" $iterm
        }
    }
    if {[dict size $groups] < 2} {
        continue
    }
    set ranked [lsort -integer -decreasing -stride 2 -index 1 \
                    [concat {*}[lmap {region iterms} $groups {list $region [llength $iterms]}]]]
    foreach {region count} [lrange $ranked 2 end] {
        set iterms [dict get $groups $region]
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$region"]
        foreach iterm [$gate getITerms] {
            if {![$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
        }
        set copy_net [odb::dbNet_create $block "[$gate getName]_${region}_clock"]
        $copy_net setSigType CLOCK
        [$copy findITerm GCLK] connect $copy_net
        foreach iterm $iterms {
            set inst [$iterm getInst]
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm disconnect
            $iterm connect $copy_net
            $inst setDoNotTouch $held
        }
        lassign [sink_centre $iterms] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        $copy setSourceType TIMING
        incr gate_copies
    }
    incr split_gates
}
puts "clock_regions: $split_gates of [llength $gates] clock gates split by region into $gate_copies copies"
