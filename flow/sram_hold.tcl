# SRAM inputs: hold with the clock tree step's margin, on the routed wires
#
# The routed hold repair aims at ROUTED_HOLD_MARGIN for every end. The SRAM
# inputs were mended with HOLD_SLACK_MARGIN before routing, because their
# clocks lead the registers that feed them; the routed balance of the tree
# can take part of that lead away. Each SRAM input whose hold slack is now
# under SRAM_HOLD_MARGIN (flow/config.mk) gets one delay cell
# ahead of it, where its setup slack is at least 1 ns, and the changed nets are routed
# again, and extracted as the routed hold repair does. Needs reroute_changed
# from post_detail_route.tcl. The flow sources this file inside a procedure,
# so the settings that the procedures share are global.

set ::sram_hold_cell sg13g2_dlygate4sd1_1
set ::sram_hold_margin $::env(SRAM_HOLD_MARGIN)
set ::sram_hold_setup_reserve 1.0

proc sram_input_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {[get_property $pin direction] eq "input"} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

proc sram_hold_round {round} {
    set inserted 0
    set skipped 0
    foreach pin [sram_input_pins] {
        set hold [get_property $pin slack_min]
        if {$hold eq "INF" || $hold >= $::sram_hold_margin} {
            continue
        }
        set setup [get_property $pin slack_max]
        if {$setup ne "INF" && $setup < $::sram_hold_setup_reserve} {
            puts [format "sram_hold: %s hold %.3f ns left, setup slack only %.3f ns" \
                      [get_full_name $pin] $hold $setup]
            incr skipped
            continue
        }
        set name "sram_hold_${round}_$inserted"
        set inst [insert_buffer -buffer_cell $::sram_hold_cell -load_pins $pin \
                      -buffer_name $name -net_name "${name}_net"]
        lappend ::balance_changed [get_full_name $inst]
        puts [format "sram_hold: %s hold %.3f ns, setup %s ns: %s added" \
                  [get_full_name $pin] $hold $setup [get_full_name $inst]]
        incr inserted
    }
    puts "sram_hold: round $round, $inserted delay cells added, $skipped inputs left for setup"
    return $inserted
}

extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach round {1 2} {
    set ::balance_changed {}
    if {[sram_hold_round $round] == 0} {
        break
    }
    reroute_changed
    extract_parasitics -ext_model_file $::env(RCX_RULES)
}
