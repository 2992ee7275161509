# Pins on the short edges, Metal3 and Metal5, grouped by interface

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($dbu)}]

# Adjacent pins alternate between the two layers, four tracks apart.
set ::pin_pitch 1.68
set ::pin_layers {Metal3 Metal5}

# Channels between the macro rows
proc macro_span {pattern} {
    set bottom 1e12
    set top -1e12
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            set box [$inst getBBox]
            set bottom [expr {min($bottom, [$box yMin] / double($dbu))}]
            set top [expr {max($top, [$box yMax] / double($dbu))}]
        }
    }
    return [list $bottom $top]
}

lassign [macro_span "*u_rx_*"] north_bottom north_top
lassign [macro_span "*u_recon*"] centre_bottom centre_top
lassign [macro_span "*u_taps*"] south_bottom south_top
set north_channel [expr {($centre_top + $north_bottom) / 2.0}]
set south_channel [expr {($south_top + $centre_bottom) / 2.0}]
set centre_row [expr {($centre_bottom + $centre_top) / 2.0}]

proc port_names {args} {
    set names {}
    foreach pattern $args {
        set matched {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend matched [$bterm getName]
            }
        }
        if {[llength $matched] == 0} {
            error "pins: no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

# Places a group top down, centred on a height.
proc place_group {names x centre} {
    set y [expr {$centre + ([llength $names] - 1) * $::pin_pitch / 2.0}]
    set index 0
    foreach name $names {
        place_pin -pin_name $name -layer [lindex $::pin_layers [expr {$index % 2}]] \
            -location [list $x $y] -force_to_die_boundary
        set y [expr {$y - $::pin_pitch}]
        incr index
    }
}

# West edge
# Samples go to the ingress in the north channel and AXI4-Lite to the
# registers in the south channel. Clocks and resets sit level with the
# centre row, between the two trunks. Scan pins of chain k stand together,
# north to south in chain order.
set scan_pins {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_group [port_names s_smp_*] 0 $north_channel
place_group [concat [port_names test_mode scan_en] $scan_pins] 0 $centre_top
place_group [port_names core_clk core_rst_n axi_clk axi_rst_n] 0 $centre_row
place_group [port_names s_axi_*] 0 $south_channel

# East edge
place_group [port_names m_res_*] $die_right $south_channel

# Every port must have a place.
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "pins: port [$bterm getName] has no place"
    }
}
