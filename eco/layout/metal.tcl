# Metal-only ECO on a routed database: spare cells rewired, nothing placed

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(METAL_BASE_ODB)
read_sdc $::env(METAL_BASE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] .. .. flow kit_resistance.tcl]
source [file join [file dirname [info script]] hold_wires.tcl]
source $::env(METAL_ROUTE_TCL)
source $::env(METAL_PATCH)
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(METAL_REPORT) w]

# A wire as its shapes (hold_wires.tcl)
proc wire_encoding {net} {
    return [wire_shapes $net]
}

# Clock nets keep their wires
# The patch adds no clock pin (its flops are spares on their own gates), so
# every clock net keeps the starting revision's wires. Each route holds all
# of them as special wires (hold_wires.tcl), and the stage fails at its end
# if one differs from the start.
set clock_wires [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
        dict set clock_wires [$net getName] [wire_encoding $net]
    }
}
puts "metal: [dict size $clock_wires] clock nets keep their wires"

proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_iterm {reference} {
    set split [string last / $reference]
    set inst_name [string range $reference 0 [expr {$split - 1}]]
    set inst [$::block findInst [db_name $inst_name]]
    if {$inst eq "NULL"} {
        error "metal: no instance $inst_name"
    }
    set iterm [$inst findITerm [string range $reference [expr {$split + 1}] end]]
    if {$iterm eq "NULL"} {
        error "metal: no pin $reference"
    }
    return $iterm
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "metal: [$inst getName] has no output"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Connects a pin to a net whatever either's dont_touch
set original [dict create]
proc rewire {iterm net} {
    set inst [$iterm getInst]
    set held_inst [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    set key "[$inst getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $::original $key]} {
        dict set ::original $key [expr {$old eq "NULL" ? "" : [$old getName]}]
    }
    if {$old ne "NULL"} {
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
        dict set ::touched [$old getName] 1
    }
    if {$net ne "NULL"} {
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm connect $net
        $net setDoNotTouch $held
        dict set ::touched [$net getName] 1
    }
    $inst setDoNotTouch $held_inst
}

# Existing nets, read before the first change
set pin_nets [dict create]
dict for {place cells} $metal_cells {
    foreach cell $cells {
        foreach {pin reference} [lindex $cell 3] {
            if {[string match pin:* $reference] && ![dict exists $pin_nets $reference]} {
                set net [[find_iterm [string range $reference 4 end]] getNet]
                if {$net eq "NULL"} {
                    error "metal: $reference is on no net"
                }
                dict set pin_nets $reference $net
            }
        }
    }
}

set spare_pattern {^spare_(g[0-9]+_[a-z0-9]+_[0-9]+|cg_(core|axi)_clk_(north|south)[0-9]+(_tielo_0|_tiehi_0|_enable)?)$}

# Free spares
# A spare is free while every input is on a tie cell of its own group.
proc tie_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set free [dict create]
set spare_gates [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_(g\d+)_([a-z0-9]+)_\d+$} $name -> group type]} {
        if {[string match spare_cg_* $name] && [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
            dict set spare_gates $name $inst
        }
        continue
    }
    if {$type in {tielo tiehi}} {
        continue
    }
    set tied 1
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $pin ni {SCD SCE CLK RESET_B}
            && ([$iterm getNet] eq "NULL" || ![tie_net [$iterm getNet]])} {
            set tied 0
        }
    }
    if {$tied} {
        dict lappend free [[$inst getMaster] getName] $inst
    }
}
foreach master [lsort [dict keys $free]] {
    puts "metal: [llength [dict get $free $master]] free $master"
}

# Spare flop clocks
# Each spare flop hangs below its region's spare gate, through the tree's
# buffers.
proc spare_gate_of {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
                return $inst
            }
            set net [[$inst findITerm A] getNet]
        }
    }
    error "metal: no clock gate above [$flop getName]"
}

proc clock_domain {gate} {
    return [expr {[string match *axi_clk* [$gate getName]] ? "axi_clk" : "core_clk"}]
}

# Patch nets
# A patch cell's output net is new; a spare flop's Q net is its scan net,
# which stays and takes the patch's loads.
set patch_nets [dict create]
proc patch_net {place reference location} {
    global pin_nets patch_nets block
    if {[string match pin:* $reference]} {
        return [nearest_copy [dict get $pin_nets $reference] $location]
    }
    if {$reference eq "tie0"} {
        return tie0
    }
    if {$reference eq "tie1"} {
        return [tie_high_near $location]
    }
    if {![dict exists $patch_nets $reference]} {
        error "metal: patch net $reference is used before its cell"
    }
    return [dict get $patch_nets $reference]
}

# A database net, or the nearest of its copies behind buffers that has room
# for one more load under the fanout limit of 8. A reset tree's root took
# a long wire to the patch otherwise, which cost a clock gate's enable
# 0.56 ns on a trial. When the net and every copy below it are full, the
# search starts again from the net before the buffer that drives it, so a
# buffer chain's earlier net takes the load; hold buffers are not climbed,
# since the patch would then read the signal before them. A net with no
# copy that has room stops the stage: the load would break the limit.
proc copies_below {net} {
    set copies [list $net]
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
                || [regexp $::spare_pattern [$inst getName]]} {
                continue
            }
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend copies $output
                lappend pending $output
            }
        }
    }
    return $copies
}

proc net_loads {net} {
    return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}

proc buffer_input {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]] || [string match hold* [$inst getName]]
            || [regexp $::spare_pattern [$inst getName]]} {
            return NULL
        }
        return [[$inst findITerm A] getNet]
    }
    return NULL
}

proc nearest_copy {net location} {
    set top $net
    for {set level 0} {$level < 16} {incr level} {
        set best ""
        foreach copy [copies_below $top] {
            if {[net_loads $copy] >= 8} {
                continue
            }
            set driver ""
            foreach iterm [$copy getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [centre [$iterm getInst]]
                }
            }
            if {$driver eq ""} {
                continue
            }
            set gap [distance $driver $location]
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap $copy]
            }
        }
        if {$best ne ""} {
            if {$top ne $net} {
                puts "metal: [$net getName] and its copies are full, [[lindex $best 1] getName] takes the load"
            }
            return [lindex $best 1]
        }
        set top [buffer_input $top]
        if {$top eq "NULL"} {
            break
        }
    }
    error "metal: no copy of [$net getName] has room for one more load"
}

# A spare tie-high net with room for one more load, the nearest one
proc tie_high_near {location} {
    set best ""
    foreach inst [$::block getInsts] {
        if {![string match spare_*_tiehi_* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm L_HI] getNet]
        if {[llength [$net getITerms]] > 8} {
            continue
        }
        set gap [distance [centre $inst] $location]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $net]
        }
    }
    if {$best eq ""} {
        error "metal: no spare tie-high net has room"
    }
    return [lindex $best 1]
}

proc take_spare {master location} {
    global free
    if {![dict exists $free $master]} {
        error "metal: no free $master"
    }
    set best ""
    set index 0
    foreach inst [dict get $free $master] {
        set gap [distance [centre $inst] $location]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $index $inst]
        }
        incr index
    }
    if {$best eq ""} {
        error "metal: no free $master left"
    }
    lassign $best gap index inst
    dict set free $master [lreplace [dict get $free $master] $index $index]
    return $inst
}

# Where a patch cell should stand: the middle of its place's anchor, the
# patch cells it reads and the database cells it reads within 300 um of the
# anchor. A database net further off, such as a reset tree's root, is read
# at its nearest copy wherever the cell stands.
proc wanted_location {place pins} {
    global pin_nets patch_places anchors dbu
    set anchor [dict get $anchors $place]
    set points [list $anchor]
    foreach {pin reference} $pins {
        if {[string match pin:* $reference]} {
            set net [dict get $pin_nets $reference]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] && [distance [centre [$iterm getInst]] $anchor] < 300 * $dbu} {
                    lappend points [centre [$iterm getInst]]
                }
            }
        } elseif {[dict exists $patch_places $reference]} {
            lappend points [dict get $patch_places $reference]
        }
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Anchors
# Each place stands at the middle of the registers that the patch names for
# it (metal_anchors), the registers that the change belongs beside.
set anchors [dict create]
dict for {place patterns} $metal_anchors {
    set sum_x 0
    set sum_y 0
    set found 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            continue
        }
        set name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lassign [centre $inst] x y
                incr sum_x $x
                incr sum_y $y
                incr found
                break
            }
        }
    }
    if {$found == 0} {
        error "metal: no register matches $patterns for $place"
    }
    dict set anchors $place [list [expr {$sum_x / $found}] [expr {$sum_y / $found}]]
    puts [format "metal: %s at (%.1f, %.1f) um, from %d registers" $place \
              [expr {$sum_x / $found / double($dbu)}] [expr {$sum_y / $found / double($dbu)}] $found]
}

# Spare gates by place
# Each place's new registers come from the spare gate whose free flops lie
# nearest its anchor, on the place's clock, and the gate's enable becomes
# the place's. A gate serves one place only.
set place_gates [dict create]
set gate_flops [dict create]
foreach flop [dict get $free sg13g2_sdfrbpq_1] {
    dict lappend gate_flops [[spare_gate_of $flop] getName] $flop
}
dict for {place settings} $metal_regions {
    set domain [dict get $settings domain]
    set best ""
    dict for {gate_name flops} $gate_flops {
        set gate [dict get $spare_gates $gate_name]
        if {[clock_domain $gate] ne $domain || $gate_name in [dict values $place_gates]} {
            continue
        }
        set needed 0
        foreach cell [dict get $metal_cells $place] {
            if {[lindex $cell 1] eq "ff"} {
                incr needed
            }
        }
        if {[llength $flops] < $needed} {
            continue
        }
        set gaps [lsort -integer [lmap flop $flops {distance [centre $flop] [dict get $anchors $place]}]]
        set gap [tcl::mathop::+ {*}[lrange $gaps 0 [expr {$needed - 1}]]]
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $gate_name]
        }
    }
    if {$best eq ""} {
        error "metal: no spare gate on $domain has room for the registers of $place"
    }
    dict set place_gates $place [lindex $best 1]
}

# The new registers and the cells that feed their data stand at their
# place's anchor; every other cell between the cells it reads.
set flop_data {}
dict for {place cells} $metal_cells {
    foreach cell $cells {
        if {[lindex $cell 1] eq "ff"} {
            lappend flop_data [dict get [lindex $cell 3] D]
        }
    }
}

# Patch
# The global router follows the edits, for the changed nets alone. New
# wires keep off the free tracks beside the clock tree's long wires until
# the last route (hold_wires.tcl, scripts/clock_bands.py).
set clock_bands [block_clock_bands $block $::env(ECO_CLOCK_BANDS)]
puts "metal: [llength $clock_bands] obstructions beside the clock wires"
global_route -start_incremental
set touched [dict create]
set patch_places [dict create]
set used [dict create]
set taken {}
dict for {place cells} $metal_cells {
    set gate_name [dict get $place_gates $place]
    foreach cell $cells {
        lassign $cell name type output pins
        set location [wanted_location $place $pins]
        if {$type eq "ff" || $output in $flop_data} {
            set location [dict get $anchors $place]
        }
        if {$type eq "ff"} {
            set best ""
            set index 0
            foreach flop [dict get $gate_flops $gate_name] {
                set gap [distance [centre $flop] $location]
                if {$best eq "" || $gap < [lindex $best 0]} {
                    set best [list $gap $index $flop]
                }
                incr index
            }
            lassign $best gap index inst
            dict set gate_flops $gate_name [lreplace [dict get $gate_flops $gate_name] $index $index]
            set data [patch_net $place [dict get $pins D] [centre $inst]]
            rewire [$inst findITerm D] $data
            dict set patch_nets $output [[$inst findITerm Q] getNet]
            dict set touched [[[$inst findITerm Q] getNet] getName] 1
        } else {
            set inst [take_spare $type $location]
            foreach {pin reference} $pins {
                set net [patch_net $place $reference [centre $inst]]
                if {$net ne "tie0"} {
                    rewire [$inst findITerm $pin] $net
                }
            }
            set net [odb::dbNet_create $block "metal_$output"]
            rewire [output_of $inst] $net
            dict set patch_nets $output $net
        }
        dict set patch_places $output [centre $inst]
        dict lappend used $place [list $name [$inst getName] [[$inst getMaster] getName] \
                                      [expr {[distance [centre $inst] $location] / double($dbu)}]]
        lappend taken $inst
    }
}

# Spare gate enables
dict for {place gate_name} $place_gates {
    set gate [dict get $spare_gates $gate_name]
    set enable [dict get $metal_regions $place enable]
    rewire [$gate findITerm GATE] [patch_net $place $enable [centre $gate]]
    puts "metal: $gate_name clocks the registers of $place, enabled by $enable"
    puts $report "gate $place $gate_name $enable"
}

# Cuts
foreach cut $metal_cuts {
    lassign $cut pin net_name
    rewire [find_iterm $pin] [dict get $patch_nets $net_name]
}

# Patch nets must drive something
dict for {name net} $patch_nets {
    if {[llength [$net getITerms]] < 2} {
        error "metal: patch net $name drives nothing"
    }
}

# Long patch nets
# A patch net whose loads lie far from its driver gets spare buffers along
# the way, about 400 um apart, as the repairs give any other net. The floor
# field runs 2.9 mm from the register block to the sequencer, where a spare
# flop drove 680 fF and its load saw a 4.4 ns slew on a trial.
# A database net that the patch reads far from its driver gets them too,
# for the patch's own pins alone.
set repeat_reach [expr {400 * $dbu}]
set repeaters {}
set long_nets $patch_nets
foreach inst $taken {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && ![$net isSpecial] && ![tie_net $net]
            && $net ni [dict values $long_nets]} {
            dict set long_nets [$net getName] $net
        }
    }
}
set taken_names [lmap inst $taken {$inst getName}]
dict for {name net} $long_nets {
    set patch_net [dict exists $patch_nets $name]
    set origin ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set origin [centre [$iterm getInst]]
        }
    }
    if {$origin eq ""} {
        continue
    }
    set far {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "SCD"
            && ($patch_net || [[$iterm getInst] getName] in $taken_names)
            && [distance [centre [$iterm getInst]] $origin] > $repeat_reach} {
            lappend far $iterm
        }
    }
    if {[llength $far] == 0} {
        continue
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $far {
        lassign [centre [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
    }
    set target_x [expr {$sum_x / [llength $far]}]
    set target_y [expr {$sum_y / [llength $far]}]
    lassign $origin origin_x origin_y
    set stages [expr {int(ceil(double([distance $origin [list $target_x $target_y]]) / $repeat_reach))}]
    set current $net
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set point [list [expr {round($origin_x + ($target_x - $origin_x) * $stage / double($stages))}] \
                       [expr {round($origin_y + ($target_y - $origin_y) * $stage / double($stages))}]]
        set buffer [take_spare sg13g2_buf_2 $point]
        set next [odb::dbNet_create $block "metal_[string map {\[ _ \] _ \\ {} / _} $name]_repeat_$stage"]
        rewire [$buffer findITerm A] $current
        rewire [$buffer findITerm X] $next
        lappend taken $buffer
        lappend repeaters [list $name [$buffer getName] [expr {[distance [centre $buffer] $point] / double($dbu)}]]
        set current $next
    }
    foreach iterm $far {
        rewire $iterm $current
    }
}
foreach entry $repeaters {
    puts $report [format "repeater %s %s %.1f" {*}$entry]
}
puts "metal: [llength $repeaters] spare buffers repeat the long patch nets"
puts "metal: [llength $taken] spares taken, [dict size $touched] nets changed"

# Routes of the changed nets
# Every clock net, and every other net near them, is held as special wires,
# which the router leaves alone (hold_wires.tcl), so only the changed nets
# are routed again.
proc net_box {net} {
    set box ""
    foreach iterm [$net getITerms] {
        set bounds [[$iterm getInst] getBBox]
        if {$box eq ""} {
            set box [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
        } else {
            lassign $box x0 y0 x1 y1
            set box [list [expr {min($x0, [$bounds xMin])}] [expr {min($y0, [$bounds yMin])}] \
                         [expr {max($x1, [$bounds xMax])}] [expr {max($y1, [$bounds yMax])}]]
        }
    }
    foreach bterm [$net getBTerms] {
        set bounds [$bterm getBBox]
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, [$bounds xMin])}] [expr {min($y0, [$bounds yMin])}] \
                     [expr {max($x1, [$bounds xMax])}] [expr {max($y1, [$bounds yMax])}]]
    }
    return $box
}

proc route_changed {nets} {
    global block dbu report clock_wires
    set margin [expr {round(30 * $dbu)}]
    set areas {}
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lassign [net_box $net] x0 y0 x1 y1
        lappend areas [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    }
    global_route -end_incremental

    set names [lmap net $nets {$net getName}]
    set held {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getName] in $names} {
            continue
        }
        if {[dict exists $clock_wires [$net getName]]} {
            lappend held $net
            continue
        }
        set box [net_box $net]
        if {$box eq ""} {
            continue
        }
        lassign $box x0 y0 x1 y1
        foreach area $areas {
            lassign $area a0 b0 a1 b1
            if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
                lappend held $net
                break
            }
        }
    }
    set before [dict create]
    foreach net $held {
        dict set before [$net getName] [wire_encoding $net]
    }
    set taken [hold_wires $held]
    set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_metal_drc.rpt -verbose 1]
    append_env_var route_args OR_SEED -or_seed 1
    append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    if {[catch {metal_detailed_route $route_args} blocked]} {
        release_wires $block $taken
        error $blocked
    }
    if {[llength $blocked] > 0} {
        release_wires $block $taken
        puts $report "route: held wires shut in pins of [llength $blocked] spares: $blocked"
        return $blocked
    }
    release_wires $block $taken
    set moved 0
    foreach net $held {
        if {[wire_encoding $net] ne [dict get $before [$net getName]]} {
            incr moved
        }
    }
    puts "metal: [llength $nets] nets routed, [llength $held] nets held around them, $moved of those changed"
    puts $report "route [llength $nets] nets routed, [llength $held] held, $moved held nets changed"
    if {$moved > 0} {
        error "metal: $moved held nets changed their wires"
    }
    return ""
}

# A taken spare whose pin the held wires shut in gives its connections to
# the nearest free spare of its kind, and goes back to its ties.
proc swap_spare {name} {
    global block free taken original used
    set old [$block findInst $name]
    set master [[$old getMaster] getName]
    if {$master eq "sg13g2_sdfrbpq_1"} {
        error "metal: spare flop $name has a pin that the held wires shut in"
    }
    set new [take_spare $master [centre $old]]
    set nets {}
    foreach iterm [$old getITerms] {
        set pin [[$iterm getMTerm] getName]
        set key "$name/$pin"
        if {![dict exists $original $key]} {
            continue
        }
        set net [$iterm getNet]
        set back [dict get $original $key]
        rewire $iterm [expr {$back eq "" ? "NULL" : [$block findNet $back]}]
        rewire [$new findITerm $pin] $net
        lappend nets $net
        if {$back ne ""} {
            lappend nets [$block findNet $back]
        }
    }
    set index [lsearch -exact $taken $old]
    set taken [lreplace $taken $index $index $new]
    dict for {place cells} $used {
        set cells [lmap cell $cells {expr {[lindex $cell 1] eq $name ? [lreplace $cell 1 1 [$new getName]] : $cell}}]
        dict set used $place $cells
    }
    puts "metal: $name shut in, [$new getName] takes its place"
    return $nets
}

proc route_patch {nets} {
    for {set attempt 0} {$attempt < 40} {incr attempt} {
        set blocked [route_changed $nets]
        if {$blocked eq ""} {
            return
        }
        global_route -start_incremental
        foreach name $blocked {
            lappend nets {*}[swap_spare $name]
        }
        set nets [lsort -unique $nets]
    }
    error "metal: spares still shut in after 40 swaps"
}


set changed {}
dict for {name _} $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] > 0} {
        lappend changed $net
    }
}
route_patch $changed

# Antennas
# A changed net over the antenna ratio takes the nearest free spare diode,
# and is routed again.
for {set round 0} {$round < 3} {incr round} {
    check_antennas -report_file $::env(REPORTS_DIR)/6_0_metal_antennas.log
    set stream [open $::env(REPORTS_DIR)/6_0_metal_antennas.log]
    set bad {}
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*Net:?\s+(\S+)} $line -> name] || [regexp {^Net (\S+)} $line -> name]} {
            lappend bad $name
        }
    }
    close $stream
    set bad [lsort -unique $bad]
    if {[llength $bad] == 0} {
        break
    }
    set rerouted {}
    foreach name $bad {
        set net [$block findNet $name]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set diode [take_spare sg13g2_antennanp [centre $driver]]
        rewire [$diode findITerm A] $net
        lappend rerouted $net
        lappend taken $diode
    }
    puts $report "antennas round $round: [llength $bad] nets take spare diodes: $bad"
    global_route -start_incremental
    route_patch $rerouted
}

# Hold on the patch's ends
# A patch end under the margin at the fast corner gets the nearest free
# spare delay cell in front of it, and the two nets are routed again.
proc patch_ends {} {
    global taken metal_cuts
    set ends {}
    foreach inst $taken {
        if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
            lappend ends [$inst findITerm D]
        }
    }
    foreach cut $metal_cuts {
        lappend ends [find_iterm [lindex $cut 0]]
    }
    return $ends
}

proc end_slack {iterm kind corner} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set path [find_timing_paths -to $pin -path_delay $kind -corner $corner]
    if {[llength $path] == 0} {
        error "metal: no $kind path to [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [get_property [lindex $path 0] slack]
}

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set margin $::env(METAL_HOLD_MARGIN)
set short {}
foreach iterm [patch_ends] {
    set slack [end_slack $iterm min fast]
    if {$slack < $margin} {
        lappend short [list $iterm $slack]
    }
}
if {[llength $short] > 0} {
    global_route -start_incremental
    set rerouted {}
    foreach entry $short {
        lassign $entry iterm slack
        set net [$iterm getNet]
        set delay [take_spare sg13g2_dlygate4sd3_1 [centre [$iterm getInst]]]
        set delayed [odb::dbNet_create $block "metal_delay_[llength $taken]"]
        rewire [$delay findITerm A] $net
        rewire [$delay findITerm X] $delayed
        rewire $iterm $delayed
        lappend rerouted $net $delayed
        lappend taken $delay
        puts $report [format "hold %s/%s %.3f ns, behind %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
                          $slack [$delay getName]]
    }
    route_patch [lsort -unique $rerouted]
    extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
}

# Timing of the patch
set worst_setup ""
set worst_hold ""
foreach iterm [patch_ends] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set setup [end_slack $iterm max slow]
    set hold [end_slack $iterm min fast]
    puts $report [format "end %s setup_slow %.3f hold_fast %.3f" $name $setup $hold]
    if {$worst_setup eq "" || $setup < [lindex $worst_setup 0]} {
        set worst_setup [list $setup $name]
    }
    if {$worst_hold eq "" || $hold < [lindex $worst_hold 0]} {
        set worst_hold [list $hold $name]
    }
}
puts $report [format "worst setup_slow %.3f at %s" {*}$worst_setup]
puts $report [format "worst hold_fast %.3f at %s" {*}$worst_hold]
puts $report [format "design setup_slow %.3f hold_fast %.3f" [worst_slack -corner slow -max] [worst_slack -corner fast -min]]
report_checks -path_delay max -corner slow -to [get_pins [lindex $worst_setup 1]] -format full_clock_expanded
puts "metal: patch setup [format %.3f [lindex $worst_setup 0]] ns at slow, hold [format %.3f [lindex $worst_hold 0]] ns at fast"

# Spares used
dict for {place cells} $used {
    foreach cell $cells {
        puts $report [format "used %s %s %s %s %.1f" $place {*}$cell]
    }
}
puts $report "taken [llength $taken]"

# Spares within 150 um of each place's anchor, used and left
set taken_names [lmap inst $taken {$inst getName}]
dict for {place cells} $used {
    set middle [dict get $anchors $place]
    set near [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^spare_g\d+_([a-z0-9]+)_\d+$} [$inst getName]] || [string match sg13g2_tie* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [centre $inst] x y
        if {hypot($x - [lindex $middle 0], $y - [lindex $middle 1]) > 150 * $dbu} {
            continue
        }
        set master [[$inst getMaster] getName]
        dict incr near "$master total"
        if {[$inst getName] in $taken_names} {
            dict incr near "$master used"
        }
    }
    foreach master [lsort -unique [lmap key [dict keys $near] {lindex $key 0}]] {
        set total [dict get $near "$master total"]
        set count [expr {[dict exists $near "$master used"] ? [dict get $near "$master used"] : 0}]
        puts $report [format "near %s %s total %d used %d left %d" $place $master $total $count [expr {$total - $count}]]
    }
    puts $report [format "near %s middle %.1f %.1f um" $place [expr {[lindex $middle 0] / double($dbu)}] [expr {[lindex $middle 1] / double($dbu)}]]
}

# Clock wires against the start
set moved_clocks {}
dict for {name wire} $clock_wires {
    set net [$block findNet $name]
    if {$net eq "NULL" || [wire_encoding $net] ne $wire} {
        lappend moved_clocks $name
    }
}
puts $report "clock nets [dict size $clock_wires], [llength $moved_clocks] with other wires than at the start"
if {[llength $moved_clocks] > 0} {
    error "metal: [llength $moved_clocks] clock nets have other wires than at the start: [lrange $moved_clocks 0 19]"
}
puts "metal: all [dict size $clock_wires] clock nets keep their wires"

clear_clock_bands $clock_bands
source [file join [file dirname $::env(DESIGN_CONFIG)] spare_check.tcl]
close $report
write_db $::env(RESULTS_DIR)/6_1_fill.odb
