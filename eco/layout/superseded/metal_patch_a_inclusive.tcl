# ECO (a) as a metal-only patch of the eco_b layout, on spare cells
#
# A cell is {name type output_net {pin net_ref ...}}, listed by the place of
# its spares. A net_ref is a patch net, pin:INSTANCE/PIN for the net on that
# pin in the database before the patch, or tie0 and tie1. A cell of type ff
# is a spare flop, with its D, its region and the register that synthesis
# would name for it, and a region's spare clock gate takes the region's
# enable. A cut takes a pin off its net and puts it on a patch net.
#
# Only registers, ports and the kit cells that the RTL instantiates keep
# their names through synthesis. The anchors of the register block below
# are synthesized nets, found by function on the eco_b database that the
# patch is laid on.

# Existing nets
proc read_power {word bit} {
    format {pin:u_threshold.u_read_power%d.power[%d]$_DFF_P_/Q} $word $bit
}

proc keep_input {word} {
    format {pin:u_threshold.compare_keep%d$_DFF_P_/D} $word
}

proc read_data_input {bit} {
    format {pin:u_registers.rdata_q[%d]$_SDFFE_PP0P_/D} $bit
}

set powered_kind {{pin:u_threshold.powered_kind[0]$_DFF_P_/Q} {pin:u_threshold.powered_kind[1]$_DFF_P_/Q}}
set core_reset {pin:u_core_reset.u_bypass/X}
set slot_start {pin:u_sequencer.start_q$_SDFF_PP0_/Q}
set axi_reset {pin:u_axi_reset.u_bypass/X}

# Register block anchors
# Synthesis renames the cells behind the register block with every change of
# the RTL, so eco/layout/metal_anchors.py finds these nets by function on the
# eco_b database before the patch (METAL_ANCHORS). Write data bits 23:16 are
# taken after the hold buffers that some of their muxes have.
source $::env(METAL_ANCHORS)
set axi_reset_n $metal_anchor(axi_reset_n)
set write_config_n $metal_anchor(write_config_n)
set write_strobe2_n $metal_anchor(write_strobe2_n)
set config_read $metal_anchor(config_read)

# Spare flop regions
# The clock reference serves the proof alone, where the region's gate is
# made anew. The layout's spare gates already hang on their leaves.
set metal_regions [dict create \
    registers [list domain axi_clk clock {pin:u_registers.rdata_q[16]$_SDFFE_PP0P_/CLK} enable registers_enable_late] \
    sequencer [list domain core_clk clock {pin:u_sequencer.start_q$_SDFF_PP0_/CLK} enable shadow_enable] \
    compare [list domain core_clk clock {pin:u_threshold.compare_keep0$_DFF_P_/CLK} enable tie1]]

# The registers beside which each place's cells belong, as the spare
# insertion names its places
set metal_anchors [dict create \
    registers {u_registers.alpha* u_registers.ksel* u_registers.rdata_q*} \
    sequencer {u_sequencer.alpha*} \
    compare {u_threshold.compare_*}]

set metal_cells [dict create registers {} sequencer {} compare {}]
set metal_cuts {}

proc add_cell {place name type pins} {
    dict lappend ::metal_cells $place [list $name $type $name $pins]
}

# Register block: CONFIG.FLOOR
# The region's gate opens on a CONFIG write with byte 2 or on the domain
# reset, and D clears in reset, as the control registers do. The enable
# goes through a delay cell because a spare gate on a clock leaf is later
# than the control gate near the root: without it, the estimate on release
# 1.2's eco_b read -0.23 ns of hold at the gate (fast corner, the flow's
# constraints).
add_cell registers registers_enable sg13g2_o21ai_1 \
    [list A1 $write_config_n A2 $write_strobe2_n B1 $axi_reset_n]
add_cell registers registers_enable_late sg13g2_dlygate4sd3_1 [list A registers_enable]
# The domain reset fans out to eight muxes through a spare buffer of its
# own, so that its tree takes one load more and not eight, and the buffer
# stays within the fanout limit.
add_cell registers registers_reset sg13g2_buf_2 [list A $axi_reset]
for {set bit 0} {$bit < 8} {incr bit} {
    set write_data $metal_anchor(write_data_[expr {16 + $bit}])
    add_cell registers config_floor_d_$bit sg13g2_mux2_1 [list S registers_reset A0 $write_data A1 tie0]
    add_cell registers config_floor_$bit ff [list D config_floor_d_$bit region registers \
        register [format {u_registers.floor[%d]$_SDFFE_PP0P_} $bit]]
}

# Register block: read data bits 23:16
# The old read data is 0 in these bits whenever the CONFIG read select is
# high, so a mux stands for old OR (select AND floor). The select goes
# through a delay cell because the old data reaches D through hold buffers
# and the mux would bypass them. In the estimate the cell added 0.34 ns to
# a path that kept 0.25 ns of hold at the fast corner.
add_cell registers config_read_late sg13g2_dlygate4sd3_1 [list A $config_read]
for {set bit 0} {$bit < 8} {incr bit} {
    set pin [read_data_input [expr {16 + $bit}]]
    add_cell registers read_floor_$bit sg13g2_mux2_1 [list S config_read_late A0 $pin A1 config_floor_$bit]
    lappend metal_cuts [list [string range $pin 4 end] read_floor_$bit]
}

# Sequencer: shadow taken at the slot start
add_cell sequencer shadow_reset sg13g2_buf_2 [list A $core_reset]
add_cell sequencer shadow_enable sg13g2_mux2_1 [list S $core_reset A0 $slot_start A1 tie1]
for {set bit 0} {$bit < 8} {incr bit} {
    add_cell sequencer shadow_floor_d_$bit sg13g2_mux2_1 [list S shadow_reset A0 config_floor_$bit A1 tie0]
    add_cell sequencer shadow_floor_$bit ff [list D shadow_floor_d_$bit region sequencer \
        register [format {u_sequencer.floor[%d]$_SDFFE_PP0P_} $bit]]
}

# Compare stage: copy of the shadow
for {set bit 0} {$bit < 8} {incr bit} {
    add_cell compare power_floor_$bit ff [list D shadow_floor_$bit region compare \
        register [format {u_threshold.power_floor[%d]$_DFF_P_} $bit]]
}

# Compare stage: floor test on each tap of the word
# A tap passes when power > {8'd0, floor, 16'd0}: a high byte that is not 0,
# or bits 23:16 with "any of bits 15:0" below them above {floor, 0}. The
# compare of bits 23:16 is a tree of equal flags and muxes, so the floor
# term reaches the keep mux's select in six levels.
foreach word {0 1} {
    set cell keep${word}

    # Low bits 15:0, any set
    for {set pair 0} {$pair < 8} {incr pair} {
        add_cell compare ${cell}_low2_$pair sg13g2_nor2_1 \
            [list A [read_power $word [expr {2 * $pair}]] B [read_power $word [expr {2 * $pair + 1}]]]
    }
    for {set quad 0} {$quad < 4} {incr quad} {
        add_cell compare ${cell}_low4_$quad sg13g2_nand2_1 \
            [list A ${cell}_low2_[expr {2 * $quad}] B ${cell}_low2_[expr {2 * $quad + 1}]]
    }
    foreach half {0 1} {
        add_cell compare ${cell}_low8_$half sg13g2_nor2_1 \
            [list A ${cell}_low4_[expr {2 * $half}] B ${cell}_low4_[expr {2 * $half + 1}]]
    }
    add_cell compare ${cell}_low_any sg13g2_nand2_1 [list A ${cell}_low8_0 B ${cell}_low8_1]

    # High bits 31:24, none set
    for {set pair 0} {$pair < 4} {incr pair} {
        add_cell compare ${cell}_high2_$pair sg13g2_nor2_1 \
            [list A [read_power $word [expr {24 + 2 * $pair}]] B [read_power $word [expr {25 + 2 * $pair}]]]
    }
    foreach half {0 1} {
        add_cell compare ${cell}_high4_$half sg13g2_nand2_1 \
            [list A ${cell}_high2_[expr {2 * $half}] B ${cell}_high2_[expr {2 * $half + 1}]]
    }
    add_cell compare ${cell}_high_none sg13g2_nor2_1 [list A ${cell}_high4_0 B ${cell}_high4_1]

    # Bits 23:16 against the floor
    for {set bit 0} {$bit < 8} {incr bit} {
        add_cell compare ${cell}_equal_$bit sg13g2_xnor2_1 \
            [list A [read_power $word [expr {16 + $bit}]] B power_floor_$bit]
    }
    for {set pair 0} {$pair < 4} {incr pair} {
        set low [expr {2 * $pair}]
        set high [expr {2 * $pair + 1}]
        add_cell compare ${cell}_differ2_$pair sg13g2_nand2_1 [list A ${cell}_equal_$high B ${cell}_equal_$low]
        add_cell compare ${cell}_greater2_$pair sg13g2_mux2_1 \
            [list S ${cell}_equal_$high A0 [read_power $word [expr {16 + $high}]] A1 [read_power $word [expr {16 + $low}]]]
    }
    foreach half {0 1} {
        set low [expr {2 * $half}]
        set high [expr {2 * $half + 1}]
        add_cell compare ${cell}_equal4_$half sg13g2_nor2_1 [list A ${cell}_differ2_$high B ${cell}_differ2_$low]
        add_cell compare ${cell}_greater4_$half sg13g2_mux2_1 \
            [list S ${cell}_differ2_$high A0 ${cell}_greater2_$low A1 ${cell}_greater2_$high]
    }
    add_cell compare ${cell}_differ8 sg13g2_nand2_1 [list A ${cell}_equal4_1 B ${cell}_equal4_0]
    add_cell compare ${cell}_greater8 sg13g2_mux2_1 [list S ${cell}_equal4_1 A0 ${cell}_greater4_1 A1 ${cell}_greater4_0]
    add_cell compare ${cell}_above sg13g2_mux2_1 [list S ${cell}_differ8 A0 ${cell}_low_any A1 ${cell}_greater8]

    # Keep
    # The censor pass (powered_kind 0) keeps its old compare alone.
    add_cell compare ${cell}_exempt sg13g2_o21ai_1 \
        [list A1 [lindex $powered_kind 0] A2 [lindex $powered_kind 1] B1 ${cell}_high_none]
    add_cell compare ${cell}_below_floor sg13g2_nor2_1 [list A ${cell}_above B ${cell}_exempt]
    add_cell compare ${cell}_floor sg13g2_mux2_1 [list S ${cell}_below_floor A0 [keep_input $word] A1 tie0]
    lappend metal_cuts [list [string range [keep_input $word] 4 end] ${cell}_floor]
}
