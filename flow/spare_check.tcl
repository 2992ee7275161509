# Spare cells against the record that their insertion left in the database
# A stage that drops, adds or swaps a spare, or leaves one of its pins open,
# fails here.

set block [ord::get_db_block]
set record [odb::dbStringProperty_find $block spare_counts]
if {$record eq "NULL"} {
    error "spare_check: the database holds no spare record"
}
set expected [$record getValue]

# Spare names as flow/spares.tcl gives them; the tap balance names its
# delay cells after the gate above them, spare gates too.
set ::spare_pattern {^spare_(g[0-9]+_[a-z0-9]+_[0-9]+|cg_(core|axi)_clk_(north|south)[0-9]+(_tielo_0|_tiehi_0|_enable)?)$}

set counts [dict create]
set open_pins {}
foreach inst [$block getInsts] {
    if {![regexp $::spare_pattern [$inst getName]]} {
        continue
    }
    dict incr counts [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
set found {}
foreach master [lsort [dict keys $counts]] {
    lappend found $master [dict get $counts $master]
}
if {$found ne $expected} {
    error "spare_check: spares $found, where the record has $expected"
}
if {[llength $open_pins] > 0} {
    error "spare_check: [llength $open_pins] open spare inputs, such as [lrange $open_pins 0 4]"
}
set total 0
foreach {master count} $found {
    incr total $count
}
puts "spare_check: $total spare cells, as recorded"
