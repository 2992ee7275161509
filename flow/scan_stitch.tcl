# Scan chains stitched by location after global placement

set db [ord::get_db]
set block [ord::get_db_block]
set core_chains 15
set axi_chain 15

# Clock of a pin, traced back through clock gates and buffers to a port
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set name [$net getName]
        if {[info exists ::clock_of_net($name)]} {
            return $::clock_of_net($name)
        }
        foreach bterm [$net getBTerms] {
            set ::clock_of_net($name) [$bterm getName]
            return [$bterm getName]
        }
        set driver NULL
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
            set inputs {}
            foreach term [$inst getITerms] {
                if {[$term isInputSignal]} {
                    lappend inputs $term
                }
            }
            if {[llength $inputs] != 1} {
                return ""
            }
            set next [lindex $inputs 0]
        }
        set net [$next getNet]
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Unread net and the logic that only it fed
proc remove_unread {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set driver NULL
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver $term
        } else {
            return
        }
    }
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} {
        return
    }
    set inst [$driver getInst]
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            return
        }
    }
    set inputs {}
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            lappend inputs [$term getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
        remove_unread $input
    }
}

# Flops by clock
# The second stage of each reset synchronizer follows its first stage
# directly, so that no chain ends on a first stage and a first stage drives
# nothing but its second stage.
set flops(core_clk) {}
set flops(axi_clk) {}
set second_stage [dict create]
foreach inst [$block getInsts] {
    if {![string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    if {[regexp {^(.*u_(core|axi)_reset.)stage2(.*)$} $name -> prefix domain suffix]} {
        dict set second_stage "${prefix}stage1$suffix" $inst
        continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    if {![info exists flops($clock)]} {
        error "scan_stitch: flop $name is clocked by '$clock', not by core_clk or axi_clk"
    }
    lappend flops($clock) [list $inst {*}[centre $inst]]
}
foreach {first second} $second_stage {
    if {[$block findInst $first] eq "NULL"} {
        error "scan_stitch: [$second getName] has no first stage $first"
    }
}

# A chain runs east through the north half of its band and back west through
# the south half, so that both its ends lie near its pins on the west edge.
proc band_order {members} {
    set by_height [lsort -integer -decreasing -index 2 $members]
    set half [expr {([llength $by_height] + 1) / 2}]
    set outward [lsort -integer -increasing -index 1 [lrange $by_height 0 [expr {$half - 1}]]]
    set back [lsort -integer -decreasing -index 1 [lrange $by_height $half end]]
    set order {}
    foreach member [concat $outward $back] {
        lappend order [lindex $member 0]
    }
    return $order
}

# Core chains
# The core_clk flops are cut into horizontal bands of equal count, and the
# bands go to chains 0 to 14 in the order of their scan_in pins from north
# to south. Chain 15 takes every axi_clk flop.
set chain_heights {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set pin [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    lappend chain_heights [list $chain [$pin yMin]]
}
set chain_order {}
foreach entry [lsort -integer -decreasing -index 1 $chain_heights] {
    lappend chain_order [lindex $entry 0]
}

set core_flops [lsort -integer -decreasing -index 2 $flops(core_clk)]
set total [llength $core_flops]
for {set band 0} {$band < $core_chains} {incr band} {
    set first [expr {$band * $total / $core_chains}]
    set last [expr {($band + 1) * $total / $core_chains - 1}]
    set chains([lindex $chain_order $band]) [band_order [lrange $core_flops $first $last]]
}
set chains($axi_chain) [band_order $flops(axi_clk)]

# Stitching
set buffer_master [$db findMaster sg13g2_buf_1]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %6s %10s  %s" chain flops wire_um "first ... last"]
set dbu [$block getDbUnitsPerMicron]
for {set chain 0} {$chain <= $axi_chain} {incr chain} {
    set order {}
    foreach inst $chains($chain) {
        lappend order $inst
        set name [$inst getName]
        if {[dict exists $second_stage $name]} {
            lappend order [dict get $second_stage $name]
        }
    }

    # Each chain has a buffer at each end, beside its first and last flop.
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $in_net
    }
    set net [odb::dbNet_create $block "scan_in_net_$chain"]
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $in_net
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}[[lindex $order 0] getLocation]
    $buffer setPlacementStatus PLACED

    set wire 0
    set previous [centre $scan_in]
    foreach inst $order {
        [$inst findITerm SCD] connect $net
        set net [net_of [$inst findITerm Q] "[string map {\[ _ \] _} [$inst getName]]_q"]
        set here [centre $inst]
        incr wire [expr {abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
        set previous $here
    }

    # The RTL ties scan_out low: its driver goes, with any port buffer.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    if {$old_net ne "NULL"} {
        $scan_out disconnect
        remove_unread $old_net
    }
    set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
    $scan_out connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out_net
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED
    incr wire [expr {abs([lindex [centre $scan_out] 0] - [lindex $previous 0])
                     + abs([lindex [centre $scan_out] 1] - [lindex $previous 1])}]

    puts $report [format "%-6d %6d %10.0f  %s ... %s" $chain [llength $order] [expr {$wire / double($dbu)}] \
                      [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report
global_connect
puts "scan_stitch: [llength $flops(core_clk)] core_clk and [llength $flops(axi_clk)] axi_clk flops in\
      [expr {$axi_chain + 1}] chains"
