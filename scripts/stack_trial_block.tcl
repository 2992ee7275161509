# Port groups of the routed block itself, at one corner, to compare with the stack trial

foreach lef $::env(TRIAL_LEFS) {
    read_lef $lef
}
foreach lib $::env(TRIAL_LIBS) {
    read_liberty $lib
}
read_def $::env(TRIAL_DEF)
read_spef $::env(TRIAL_SPEF)
read_sdc $::env(TRIAL_SDC)

set groups {
    samples {s_smp_}
    results {m_res_}
    registers {s_axi_}
    scan {scan_in scan_out}
}
file mkdir [file dirname $::env(TRIAL_REPORT)]
set report [open $::env(TRIAL_REPORT) w]
puts $report [format "%-10s %-6s %5s %8s %8s %s" group dir ports setup hold "no path"]
dict for {group prefixes} $groups {
    foreach direction {input output} {
        set ports {}
        foreach port [get_ports *] {
            set name [get_full_name $port]
            foreach prefix $prefixes {
                if {[get_property $port direction] eq $direction && [string match $prefix* $name]} {
                    lappend ports $port
                    break
                }
            }
        }

        set worst {max 1e30 min 1e30}
        set without_path {}
        foreach port $ports {
            set found 0
            foreach limit {max min} {
                if {$direction eq "input"} {
                    set paths [find_timing_paths -from $port -path_delay $limit -group_path_count 1]
                } else {
                    set paths [find_timing_paths -to $port -path_delay $limit -group_path_count 1]
                }
                if {[llength $paths] == 0} {
                    continue
                }
                set found 1
                set slack [get_property [lindex $paths 0] slack]
                if {$slack < [dict get $worst $limit]} {
                    dict set worst $limit $slack
                }
            }
            if {!$found} {
                lappend without_path [get_full_name $port]
            }
        }
        puts $report [format "%-10s %-6s %5d %+8.3f %+8.3f %s" $group [string range $direction 0 2] \
                          [expr {[llength $ports] - [llength $without_path]}] [dict get $worst max] [dict get $worst min] \
                          [join [lsort -dictionary $without_path] " "]]
    }
}
close $report
