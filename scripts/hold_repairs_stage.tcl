# Hold buffers present in one stage's layout database

if {![file readable $::env(MEASURE_ODB)]} {
    puts "FAIL hold_repairs_stage: missing input $::env(MEASURE_ODB)"
    exit 1
}
read_db $::env(MEASURE_ODB)

set names {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        lappend names [$inst getName]
    }
}

set list [open $::env(MEASURE_LIST) w]
puts $list [join [lsort $names] \n]
close $list
puts "hold_repairs_stage: [llength $names] hold buffers in $::env(MEASURE_ODB)"
