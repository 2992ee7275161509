# Clock network of a routed DEF, one line per cell that a clock port reaches
#
# Each line gives the cell, its master, the pin the clock enters by and the
# cell (or port) that drives that pin. The walk goes on through repeaters and
# clock gates and stops at every other cell.

foreach lef $::env(MEASURE_LEFS) {
    read_lef $lef
}
read_def $::env(MEASURE_DEF)

set block [ord::get_db_block]
set clock_ports {core_clk axi_clk}

proc walks_through {master} {
    return [regexp {^sg13g2_(buf|inv|dlygate|s?lgcp)} $master]
}

set table [open $::env(MEASURE_NETWORK) w]
puts $table "cell\tmaster\tpin\tdriver"
set queue {}
foreach port $clock_ports {
    set net [$block findNet $port]
    if {$net eq "NULL"} {
        error "clock_network: no net $port"
    }
    lappend queue [list $net $port]
}

# Nets are walked once, and a clock that loops back is an error.
array set seen {}
set cells 0
while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net driver
    set net_name [$net getName]
    if {[info exists seen($net_name)]} {
        error "clock_network: net $net_name reached twice"
    }
    set seen($net_name) 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        puts $table "[$inst getName]\t$master\t$pin\t$driver"
        incr cells
        if {![walks_through $master]} {
            continue
        }
        if {[string match *lgcp* $master] && $pin ne "CLK"} {
            error "clock_network: clock reaches [$inst getName] on $pin"
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend queue [list [$out getNet] [$inst getName]]
            }
        }
    }
}
close $table
puts "clock_network: $cells cell pins on the clock network"
