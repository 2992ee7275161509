# Power of every instance at the typical corner, with the activity of a dumped window

foreach lef $::env(MEASURE_LEFS) {
    read_lef $lef
}
foreach lib $::env(MEASURE_LIBS) {
    read_liberty $lib
}
read_def $::env(MEASURE_DEF)
read_spef $::env(MEASURE_SPEF)
read_sdc $::env(MEASURE_SDC)
set_propagated_clock [all_clocks]

# A net's dumped value stands for every pin on it, because the dump holds the
# netlist's nets and not the cells' pins.
read_vcd -scope $::env(MEASURE_VCD_SCOPE) -nets -begin_time $::env(MEASURE_VCD_BEGIN) -end_time $::env(MEASURE_VCD_END) \
    $::env(MEASURE_VCD)
report_activity_annotation

set table [open $::env(MEASURE_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set corner [sta::cmd_corner]
foreach inst [get_cells *] {
    lassign [sta::instance_power $inst $corner] internal switching leakage total
    puts $table "[string map {\\ {}} [get_full_name $inst]]\t[get_property [get_lib_cells -of_objects $inst] name]\t$internal\t$switching\t$leakage\t$total"
}
close $table
report_power
puts "idle_power: [llength [get_cells *]] instances"
