# SRAM clock pins off the clock nets before the tree
# The tree builder would balance the macros against the registers. Each pin
# is hung on an earlier point of its clock's tree in flow/post_cts.tcl, below
# its own clock gate where it has one.

set block [ord::get_db_block]
set clock_port_net [[$block findBTerm core_clk] getNet]

set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm A_CLK]
    set net [$pin getNet]
    set gate ""
    if {$net ne $clock_port_net} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set gate [$iterm getInst]
            }
        }
        if {$gate eq "" || ![string match sg13g2_*lgcp* [[$gate getMaster] getName]]} {
            error "pre_cts: [$inst getName]/A_CLK is on [$net getName], neither core_clk nor a clock gate"
        }
        set gate [$gate getName]
    }
    $pin disconnect
    lappend ::sram_clock_pins [list [$inst getName] $gate]
}
puts "pre_cts: [llength $::sram_clock_pins] SRAM clock pins taken off their clock nets"

# Tap regions and clock gates split by region
source [file join [file dirname [info script]] clock_regions.tcl]

# Leaves over the ECO regions
# Their flops are cut into clusters of at most six, and at most 120 um
# across, by halving along the longer side, and each cluster gets a buffer of its own, so that later
# flops can join a leaf without a new tree level. The tree builder counts
# these buffers' delay as the sinks' insertion delay. Without dont_touch it
# copies them down to one flop each.
set eco_patterns {
    registers {u_registers.*}
    shadow {u_sequencer.ksel* u_sequencer.alpha*}
    compare {u_threshold.compare*}
    accumulators {u_covariance.accumulator*}
}
set eco_limit 6
set eco_span [expr {round(120.0 * [$block getDbUnitsPerMicron])}]

# Each clock net of the register block keeps room on its leaves for the
# registers that both ECOs add to one gate: ECO (a)'s eight CONFIG.FLOOR
# flops and ECO (b)'s clear join the control gate's leaves. On run 31 that
# gate's registers took two leaves with six free places, and ECO (a) copied
# a leaf, which sign-off's frozen clock-tree check counts as added.
set eco_room {registers 10}

proc split_cluster {members limit span} {
    set xs [lmap member $members {lindex $member 1}]
    set ys [lmap member $members {lindex $member 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $members] <= $limit && max($width, $height) <= $span} {
        return [list $members]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $members]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_cluster [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                   [split_cluster [lrange $sorted $half end] $limit $span]]
}

set leaf_master [[ord::get_db] findMaster sg13g2_buf_4]
foreach {region patterns} $eco_patterns {
    set by_net [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            continue
        }
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set matched 1
            }
        }
        if {!$matched} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        set box [$inst getBBox]
        dict lappend by_net [[$clock_pin getNet] getName] \
            [list $clock_pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set region_leaves 0
    set region_flops 0
    set room [expr {[dict exists $eco_room $region] ? [dict get $eco_room $region] : 0}]
    dict for {net_name members} $by_net {
        set net [$block findNet $net_name]
        set clusters [split_cluster $members $eco_limit $eco_span]
        while {8 * [llength $clusters] - [llength $members] < $room} {
            set clusters [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $clusters]
            set largest [lindex $clusters 0]
            if {[llength $largest] < 2} {
                break
            }
            set clusters [concat [lrange $clusters 1 end] [split_cluster $largest [expr {[llength $largest] - 1}] $eco_span]]
        }
        foreach cluster $clusters {
            set buffer [odb::dbInst_create $block $leaf_master "eco_leaf_${region}_$region_leaves"]
            set leaf_net [odb::dbNet_create $block "eco_leaf_${region}_clock_$region_leaves"]
            $leaf_net setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $leaf_net
            set sum_x 0
            set sum_y 0
            foreach member $cluster {
                lassign $member clock_pin x y
                $clock_pin disconnect
                $clock_pin connect $leaf_net
                incr sum_x $x
                incr sum_y $y
            }
            $buffer setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
            $buffer setPlacementStatus PLACED
            set_dont_touch [$buffer getName]
            incr region_leaves
            incr region_flops [llength $cluster]
        }
    }
    puts "pre_cts: $region_flops flops of the $region region on $region_leaves leaves"
}
detailed_placement

# Trunks, then the trees below the clock gates
# Gated branches are built first, so that the builder sees their insertion
# delay when it builds each tap's tree and hangs the gates that much
# earlier. The tap trees themselves are left to the stage's own call.
source [file join [file dirname [info script]] clock_trunk.tcl]

set gate_nets {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
        lappend gate_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis -clk_nets $gate_nets -sink_clustering_size 8 \
    -buf_list $::env(CLOCK_BUFFERS) {*}$::env(CTS_SKEW_ARGS)
puts "pre_cts: trees built below [llength $gate_nets] clock gates"

# Spare clock gates off the tap trees
# A spare gate's tree spans its whole tap region, so its insertion delay is
# the longest of any gate, and the builder hung it early and padded every
# other branch of its tap: on run 29 the trees below the taps drew 4.3 mW
# more than on run 28. The gates leave their tap nets while the tap trees
# are built, and flow/post_cts.tcl hangs each on its tap's tree after it, at
# the depth that brings its flops level with the rest.
set ::spare_gate_taps {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_cg_(core|axi)_clk_(north|south)[0-9]+$} [$inst getName]]} {
        set pin [$inst findITerm CLK]
        lappend ::spare_gate_taps [list [$inst getName] [[$pin getNet] getName]]
        $pin disconnect
    }
}
puts "pre_cts: [llength $::spare_gate_taps] spare clock gates off the tap trees"

# Spare gates' enable flops off the tap trees
# Each enable flop stands beside its spare gate, often away from other
# registers, and the builder grew a balanced branch of its own down to each
# one: 17 flops cost about 120 tree buffers. They leave the tap nets with
# the gates, and flow/post_cts.tcl puts each on the nearest leaf of its
# clock with room once the trees are built.
set ::spare_enable_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_cg_(core|axi)_clk_(north|south)[0-9]+_enable$} [$inst getName]]} {
        set pin [$inst findITerm CLK]
        lappend ::spare_enable_flops [$inst getName]
        $pin disconnect
    }
}
puts "pre_cts: [llength $::spare_enable_flops] spare gate enable flops off the tap trees"

set ::env(CTS_ARGS) [list -clk_nets $::tap_nets -sink_clustering_size 8 \
                         -buf_list $::env(CLOCK_BUFFERS) {*}$::env(CTS_SKEW_ARGS)]
