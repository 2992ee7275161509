# Spare cell groups, inserted after global placement and ahead of the scan chains

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cells and group kinds
set spare_masters {
    ff sg13g2_sdfrbpq_1 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 xnor2 sg13g2_xnor2_1
    mux2 sg13g2_mux2_1 aoi21 sg13g2_a21oi_1 oai21 sg13g2_o21ai_1 inv sg13g2_inv_1
    buf sg13g2_buf_2 delay sg13g2_dlygate4sd3_1 diode sg13g2_antennanp
}
set group_kinds {
    standard {ff 2 nand2 2 nor2 2 xnor2 2 mux2 2 aoi21 2 oai21 2 inv 2 buf 2 delay 1 diode 1}
    dense {ff 4 nand2 6 nor2 6 xnor2 4 mux2 4 aoi21 2 oai21 2 inv 2 buf 2 delay 1 diode 1}
    repeat {ff 4 nand2 6 nor2 6 xnor2 4 mux2 4 aoi21 2 oai21 2 inv 2 buf 6 delay 1 diode 1}
    wide {ff 2 nand2 8 nor2 8 xnor2 2 mux2 2 aoi21 8 oai21 2 inv 8 buf 3 delay 1 diode 1}
    compare {ff 4 nand2 12 nor2 12 xnor2 14 mux2 4 aoi21 2 oai21 2 inv 2 buf 4 delay 1 diode 1}
}

# Places of likely change
# Each gets groups of its own on a grid around the middle of the registers
# that the patterns name, in place of the lattice's groups within 150 um.
# The counts come from ECO (a) and ECO (b) mapped onto the spare types.
# The sequencer's groups carry six buffers each, because the metal-only
# patch repeats its long nets there: it took 9 of the 10 buffers of dense
# groups on release 1.3, and 13 of 20 on a release 1.4 trial base. The
# compare stage's groups carry the XNOR2 and NAND2 of a 32-bit equality on
# each tap, which ECO (a)'s strict threshold compare needs, and four buffers
# each: the floor's long nets took 13 of 24 buffers there on run 32.
set dense_places {
    compare    {u_threshold.compare_*}                                  core_clk compare  12
    registers  {u_registers.alpha* u_registers.ksel* u_registers.rdata_q*} axi_clk dense   8
    sequencer  {u_sequencer.alpha*}                                     core_clk repeat    5
    status     {u_sequencer.frame_err*}                                 core_clk standard  2
    accumulate {u_covariance.accumulator*}                              core_clk dense     8
    write      {u_covariance.u_cov.write_data_q*}                       core_clk wide     15
    egress     {u_egress.m_res_tdata* u_egress.m_res_tuser*}            core_clk wide     16
}
set dense_spacing 60.0

# Geometry
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set halo_x 10.0
set halo_y 10.0

set ::spare_macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::spare_macro_boxes [list [expr {[$box xMin] / double($dbu) - $halo_x - 20.0}] \
                                         [expr {[$box yMin] / double($dbu) - $halo_y - 20.0}] \
                                         [expr {[$box xMax] / double($dbu) + $halo_x + 20.0}] \
                                         [expr {[$box yMax] / double($dbu) + $halo_y + 20.0}]]
    }
}

# Tap regions, as flow/clock_regions.tcl draws them for the clock gates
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
set ::spare_channel_split [expr {(($centre_top + $north_bottom) / 2.0 + ($south_top + $centre_bottom) / 2.0) / 2.0}]
set ::spare_tap_pitch [expr {($core_right - $core_left) / 8.0}]
set ::spare_core [list $core_left $core_bottom $core_right $core_top]

proc spare_region {x y} {
    lassign $::spare_core left
    set channel [expr {$y >= $::spare_channel_split ? "north" : "south"}]
    set index [expr {max(0, min(7, int(floor(($x - $left) / $::spare_tap_pitch))))}]
    return "${channel}$index"
}

# A point clear of the macros and at least 25 um from a region's edge, so
# that a group and its region's clock gate stay in one tap region
proc spare_clear {x y} {
    lassign $::spare_core left bottom right top
    if {$x < $left + 20.0 || $x > $right - 20.0 || $y < $bottom + 20.0 || $y > $top - 20.0} {
        return 0
    }
    foreach box $::spare_macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 0
        }
    }
    set offset [expr {fmod($x - $left, $::spare_tap_pitch)}]
    if {$offset < 25.0 || $offset > $::spare_tap_pitch - 25.0} {
        return 0
    }
    return [expr {abs($y - $::spare_channel_split) >= 25.0}]
}

proc spare_nearest_clear {x y} {
    for {set step 0} {$step <= 30} {incr step} {
        set reach [expr {$step * 10.0}]
        foreach {dx dy} [list 0 $reach 0 -$reach $reach 0 -$reach 0 $reach $reach -$reach $reach $reach -$reach -$reach -$reach] {
            if {[spare_clear [expr {$x + $dx}] [expr {$y + $dy}]]} {
                return [list [expr {$x + $dx}] [expr {$y + $dy}]]
            }
        }
    }
    error "spares: no free place within 300 um of ($x, $y)"
}

# Place centres
set places {}
foreach {place patterns clock kind count} $dense_places {
    set sum_x 0.0
    set sum_y 0.0
    set found 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set box [$inst getBBox]
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                incr found
                break
            }
        }
    }
    if {$found == 0} {
        error "spares: no register matches $patterns for $place"
    }
    lappend places [list $place $clock $kind $count [expr {$sum_x / $found}] [expr {$sum_y / $found}] $found]
}

# Group sites
# The lattice puts four groups in each tap region's width, about 145 um
# apart, in rows 160 um apart, and drops those that fall on a macro or
# within 150 um of a place of likely change.
set sites {}
for {set row 0} {$core_bottom + 80.0 + $row * 160.0 < $core_top - 20.0} {incr row} {
    set y [expr {$core_bottom + 80.0 + $row * 160.0}]
    for {set column 0} {$column < 32} {incr column} {
        set x [expr {$core_left + ($column + 0.5) * $::spare_tap_pitch / 4.0}]
        set near 0
        foreach entry $places {
            if {hypot($x - [lindex $entry 4], $y - [lindex $entry 5]) < 150.0} {
                set near 1
            }
        }
        if {!$near && [spare_clear $x $y]} {
            lappend sites [list lattice standard core_clk $x $y]
        }
    }
}
set lattice_groups [llength $sites]

foreach entry $places {
    lassign $entry place clock kind count centre_x centre_y found
    set columns [expr {int(ceil(sqrt($count)))}]
    set rows [expr {int(ceil(double($count) / $columns))}]
    for {set index 0} {$index < $count} {incr index} {
        set x [expr {$centre_x + ($index % $columns - ($columns - 1) / 2.0) * $dense_spacing}]
        set y [expr {$centre_y + ($index / $columns - ($rows - 1) / 2.0) * $dense_spacing}]
        lassign [spare_nearest_clear $x $y] x y
        lappend sites [list $place $kind $clock $x $y]
    }
    puts [format "spares: %-10s %2d %s groups around (%.0f, %.0f) um, from %d registers" \
              $place $count $kind $centre_x $centre_y $found]
}

# Groups
# Every gate input, flop data pin and diode sits on a tie-low cell, and the
# flops' resets on a tie-high cell, eight inputs at most to a tie cell for
# the kit's fanout limit. The flops take scan_en and are stitched with the
# rest, and their clock comes from their region's spare clock gate.
proc spare_tie {block group level index} {
    set master [[ord::get_db] findMaster [expr {$level ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
    set kind [expr {$level ? "tiehi" : "tielo"}]
    set tie [odb::dbInst_create $block $master "spare_${group}_${kind}_$index"]
    set net [odb::dbNet_create $block "spare_${group}_${kind}_${index}_net"]
    [$tie findITerm [expr {$level ? "L_HI" : "L_LO"}]] connect $net
    return [list $tie $net]
}

set scan_enable [[$block findBTerm scan_en] getNet]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set region_flops [dict create]
set totals [dict create]
set group_index 0
set listing [open $::env(RESULTS_DIR)/spares.txt w]
puts $listing "# Spare groups written by flow/spares.tcl: group place kind clock region x_um y_um"
foreach site $sites {
    lassign $site place kind clock x y
    set group [format "g%03d" $group_index]
    incr group_index
    set region [spare_region $x $y]
    puts $listing [format "%s %s %s %s %s %.1f %.1f" $group $place $kind $clock $region $x $y]

    set cells {}
    set low_pins {}
    set high_pins {}
    foreach {type count} [dict get $group_kinds $kind] {
        set master [$db findMaster [dict get $spare_masters $type]]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master "spare_${group}_${type}_$index"]
            lappend cells $inst
            dict incr totals [$master getName]
            if {$type eq "ff"} {
                lappend low_pins [$inst findITerm D]
                lappend high_pins [$inst findITerm RESET_B]
                [$inst findITerm SCE] connect $scan_enable
                dict lappend region_flops "$clock $region" $inst
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend low_pins $iterm
                }
            }
        }
    }
    foreach {level pins} [list 0 $low_pins 1 $high_pins] {
        for {set first 0} {$first < [llength $pins]} {incr first 8} {
            lassign [spare_tie $block $group $level [expr {$first / 8}]] tie net
            lappend cells $tie
            dict incr totals [[$tie getMaster] getName]
            foreach iterm [lrange $pins $first [expr {$first + 7}]] {
                $iterm connect $net
            }
            $net setDoNotTouch 1
        }
    }
    foreach inst $cells {
        if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
            $inst setDoNotTouch 1
        }
    }

    # Three rows of cells, side by side, around the site
    set width 0.0
    foreach inst $cells {
        set width [expr {$width + [[$inst getMaster] getWidth] / double($dbu)}]
    }
    set row_width [expr {$width / 3.0 + 2.0}]
    set cursor_x 0.0
    set row 0
    foreach inst $cells {
        set cell_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
        if {$cursor_x + $cell_width > $row_width && $row < 2} {
            set cursor_x 0.0
            incr row
        }
        $inst setLocation [expr {round(($x - $row_width / 2.0 + $cursor_x) * $dbu)}] \
            [expr {round(($y + ($row - 1.5) * $row_height) * $dbu)}]
        $inst setPlacementStatus PLACED
        set cursor_x [expr {$cursor_x + $cell_width}]
    }
}

# Region clock gates
# One gate for each clock and tap region, on the ungated clock, with its
# test enable on scan_en, so that the spare flops shift in test and take no
# clock in function. Its functional enable comes from a flop of its own on
# the ungated clock, whose data is tied low, so the gate shuts at the first
# edge. Tied straight to a constant, the enable stops the timer's clock at
# the gate in both modes, and every scan hop out of a spare flop went
# untimed. A metal-only change ties the enable high, or to the enable of the
# register that a spare flop takes over.
set gate_master [$db findMaster sg13g2_slgcp_1]
foreach key [lsort [dict keys $region_flops]] {
    lassign $key clock region
    set gate_flops [dict get $region_flops $key]
    set name "spare_cg_${clock}_$region"
    set gate [odb::dbInst_create $block $gate_master $name]
    dict incr totals sg13g2_slgcp_1
    set clock_port_net [[$block findBTerm $clock] getNet]
    set enable_flop [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbpq_1] "${name}_enable"]
    dict incr totals sg13g2_sdfrbpq_1
    lassign [spare_tie $block "cg_${clock}_$region" 0 0] tie net
    dict incr totals sg13g2_tielo
    [$enable_flop findITerm D] connect $net
    $net setDoNotTouch 1
    $tie setDoNotTouch 1
    lassign [spare_tie $block "cg_${clock}_$region" 1 0] high_tie high_net
    dict incr totals sg13g2_tiehi
    [$enable_flop findITerm RESET_B] connect $high_net
    $high_net setDoNotTouch 1
    $high_tie setDoNotTouch 1
    [$enable_flop findITerm SCE] connect $scan_enable
    [$enable_flop findITerm CLK] connect $clock_port_net
    set enable_net [odb::dbNet_create $block "${name}_enable_q"]
    [$enable_flop findITerm Q] connect $enable_net
    [$gate findITerm GATE] connect $enable_net
    [$gate findITerm SCE] connect $scan_enable
    [$gate findITerm CLK] connect $clock_port_net
    set clock_net [odb::dbNet_create $block "${name}_clock"]
    $clock_net setSigType CLOCK
    [$gate findITerm GCLK] connect $clock_net

    set sum_x 0
    set sum_y 0
    foreach flop $gate_flops {
        [$flop findITerm CLK] connect $clock_net
        lassign [$flop getLocation] fx fy
        incr sum_x $fx
        incr sum_y $fy
    }
    set gate_x [expr {$sum_x / [llength $gate_flops]}]
    set gate_y [expr {$sum_y / [llength $gate_flops]}]
    $gate setLocation $gate_x $gate_y
    $gate setPlacementStatus PLACED
    foreach inst [list $tie $high_tie $enable_flop] {
        $inst setLocation $gate_x $gate_y
        $inst setPlacementStatus PLACED
    }
}
close $listing

# The record that each later stage checks its spares against
set record {}
foreach master [lsort [dict keys $totals]] {
    lappend record $master [dict get $totals $master]
}
odb::dbStringProperty_create $block spare_counts $record
set cell_count 0
foreach {master count} $record {
    incr cell_count $count
}
puts "spares: $group_index groups ($lattice_groups on the lattice), [dict size $region_flops] region clock gates, $cell_count cells"
puts "spares: $record"
