# Spares, then the scan chains over every flop, spares included

set flow_scripts [file dirname [info script]]
source [file join $flow_scripts spares.tcl]
source [file join $flow_scripts scan_stitch.tcl]
source [file join $flow_scripts spare_check.tcl]

# Port buffers stay
# The input and output buffers that the placement step puts on the ports
# are dont_touch. On a trial build of the spare gates' tree change, a setup
# repair merged the buffer of s_smp_tvalid into the gate behind it, which
# sign-off's electrical check failed.
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            incr kept
        }
    }
}
puts "global_place: $kept port buffers kept as they are"
