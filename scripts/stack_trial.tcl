# Integration trial: three carriers of the delivered block in the stack, at one corner

set block $::env(TRIAL_BLOCK)
set corner $::env(TRIAL_CORNER)
set out $::env(TRIAL_OUT)
file mkdir $out
set failures 0

proc check {passed message} {
    if {$passed} {
        puts "PASS $message"
    } else {
        puts "FAIL $message"
        incr ::failures
    }
}

# Carrier slots of the chip's stack, in microns, south to north
set slot_width 4656.96
set slot_height 1164.24
set carriers {0 1 2}

# Liberty corners
# A view from the wrong corner reads and links without complaint, so the
# header's library name, voltage and temperature are compared first.
set corner_conditions {slow {1.08 125} typ {1.20 25} fast {1.32 -40}}

proc liberty_header {file} {
    set stream [open $file]
    set head [read $stream 20000]
    close $stream
    set name none
    set voltage none
    set temperature none
    regexp {library\s*\(\s*"?([^\s")]+)} $head -> name
    regexp {nom_voltage\s*:\s*([-0-9.]+)} $head -> voltage
    regexp {nom_temperature\s*:\s*([-0-9.]+)} $head -> temperature
    return [list $name $voltage $temperature]
}

proc matches_corner {header corner} {
    lassign [dict get $::corner_conditions $corner] voltage temperature
    lassign $header name file_voltage file_temperature
    return [expr {[string is double -strict $file_voltage] && [string is double -strict $file_temperature]
                  && abs($file_voltage - $voltage) < 1e-6 && abs($file_temperature - $temperature) < 1e-6}]
}

set header [liberty_header $::env(TRIAL_LIB)]
check [expr {[matches_corner $header $corner] && [lindex $header 0] eq "${block}_$corner"}] \
    "block Liberty is the $corner corner (library [lindex $header 0], [lindex $header 1] V, [lindex $header 2] C)"
set header [liberty_header $::env(TRIAL_CELL_LIB)]
check [matches_corner $header $corner] \
    "cell Liberty is the $corner corner (library [lindex $header 0], [lindex $header 1] V, [lindex $header 2] C)"

foreach lef $::env(TRIAL_TECH_LEFS) {
    read_lef $lef
}
read_lef $::env(TRIAL_LEF)
read_liberty $::env(TRIAL_CELL_LIB)
read_liberty $::env(TRIAL_LIB)

# Abstract: outline and pins
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set master [$db findMaster $block]
if {$master eq "NULL"} {
    puts "FAIL no LEF macro $block in $::env(TRIAL_LEF)"
    exit 1
}
set width [$master getWidth]
set height [$master getHeight]
check [expr {$width == round($slot_width * $dbu) && $height == round($slot_height * $dbu)}] \
    "abstract is [expr {$width / double($dbu)}] x [expr {$height / double($dbu)}] um, the slot $slot_width x $slot_height um"

set shared_ports {core_clk axi_clk core_rst_n axi_rst_n test_mode scan_en}
set pin_direction [dict create]
set edge_pins {west {} east {} south {} north {} inside {}}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$mterm getName]
    dict set pin_direction $name [string tolower [$mterm getIoType]]
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box yMin] <= 0} {
                set edge south
            } elseif {[$box yMax] >= $height} {
                set edge north
            } elseif {[$box xMin] <= 0} {
                set edge west
            } elseif {[$box xMax] >= $width} {
                set edge east
            } else {
                set edge inside
            }
            if {$name ni [dict get $edge_pins $edge]} {
                dict lappend edge_pins $edge $name
            }
        }
    }
}
foreach {edge place} {west "on the west edge" east "on the east edge" south "on the south edge"
                      north "on the north edge" inside "inside the outline"} {
    puts "pins $place: [llength [dict get $edge_pins $edge]]"
}
set long_edge_pins [concat [dict get $edge_pins south] [dict get $edge_pins north]]
check [expr {[llength $long_edge_pins] == 0}] \
    "no pin on a long edge ([llength $long_edge_pins] found[expr {[llength $long_edge_pins] ? ": [lrange $long_edge_pins 0 4]" : ""}])"

# Stack netlist
# Clocks, resets and the test controls are shared by the three carriers, and
# every other port gets a carrier prefix (c0_s_smp_tdata).
proc stack_ports {port} {
    if {$port in $::shared_ports} {
        return [list $port]
    }
    return [lmap carrier $::carriers {string cat c$carrier _ $port}]
}

set buses [dict create]
dict for {name direction} $pin_direction {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        if {![dict exists $buses $base] || $bit > [lindex [dict get $buses $base] 1]} {
            dict set buses $base [list $direction $bit]
        }
    } else {
        dict set buses $name [list $direction -1]
    }
}

set port_declarations {}
set port_names {}
foreach base [lsort [dict keys $buses]] {
    lassign [dict get $buses $base] direction msb
    set range [expr {$msb >= 0 ? "\[$msb:0\] " : ""}]
    foreach top [stack_ports $base] {
        lappend port_names $top
        lappend port_declarations "  $direction $range$top;"
    }
}

set stream [open $out/balkhash_stack.v w]
puts $stream "module balkhash_stack ([join $port_names {, }]);"
puts $stream [join $port_declarations "\n"]
foreach carrier $carriers {
    set connections [lmap base [lsort [dict keys $buses]] {
        string cat "    ." $base "(" [expr {$base in $shared_ports ? $base : "c${carrier}_$base"}] ")"
    }]
    puts $stream "  $block u_carrier$carrier (\n[join $connections ",\n"]\n  );"
}
puts $stream "endmodule"
close $stream

read_verilog $out/balkhash_stack.v
if {[catch {link_design balkhash_stack} message]} {
    puts "FAIL the stack does not link: $message"
    exit 1
}

# Every LEF pin is a Liberty pin of the same direction, and the reverse
set liberty_pins [dict create]
foreach pin [get_pins -of_objects [get_cells u_carrier0]] {
    dict set liberty_pins [get_property $pin lib_pin_name] [get_property $pin direction]
}
set only_lef {}
set turned {}
dict for {name direction} $pin_direction {
    if {![dict exists $liberty_pins $name]} {
        lappend only_lef $name
    } elseif {[dict get $liberty_pins $name] ne $direction} {
        lappend turned $name
    }
}
set only_liberty {}
foreach name [dict keys $liberty_pins] {
    if {![dict exists $pin_direction $name]} {
        lappend only_liberty $name
    }
}
check [expr {[llength $only_lef] == 0 && [llength $only_liberty] == 0 && [llength $turned] == 0}] \
    "LEF and Liberty agree on [dict size $pin_direction] pins (LEF only: [llength $only_lef], Liberty only: [llength $only_liberty], direction differs: [llength $turned])"

# Stack floorplan and placement
set stack_height [expr {$slot_height * [llength $carriers]}]
initialize_floorplan -die_area [list 0 0 $slot_width $stack_height] \
    -core_area [list 0 0 $slot_width $stack_height] -site CoreSite
foreach carrier $carriers {
    place_inst -name u_carrier$carrier -location [list 0 [expr {$carrier * $slot_height}]] -orientation R0 -status FIRM
}

set top [ord::get_db_block]
set die [$top getDieArea]
set site_width 0
set row_height 0
foreach row [$top getRows] {
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    break
}
set boxes [dict create]
foreach carrier $carriers {
    set inst [$top findInst u_carrier$carrier]
    set box [$inst getBBox]
    dict set boxes $carrier [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign [dict get $boxes $carrier] x0 y0 x1 y1
    set on_grid [expr {$site_width > 0 && $row_height > 0 && $x0 % $site_width == 0 && $y0 % $row_height == 0}]
    check [expr {$x0 >= [$die xMin] && $y0 >= [$die yMin] && $x1 <= [$die xMax] && $y1 <= [$die yMax] && $on_grid}] \
        "u_carrier$carrier at ([expr {$x0 / double($dbu)}], [expr {$y0 / double($dbu)}]) lies in the die on the row and site grid"
}

foreach first $carriers {
    foreach second $carriers {
        if {$second <= $first} {
            continue
        }
        lassign [dict get $boxes $first] ax0 ay0 ax1 ay1
        lassign [dict get $boxes $second] bx0 by0 bx1 by1
        set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
        set area [expr {$overlap_x > 0 && $overlap_y > 0 ? $overlap_x * $overlap_y / double($dbu) / $dbu : 0.0}]
        check [expr {$area == 0.0}] "u_carrier$first and u_carrier$second do not overlap ([format %.2f $area] um2 shared)"
    }
}

foreach carrier [lrange $carriers 0 end-1] {
    set next [expr {$carrier + 1}]
    lassign [dict get $boxes $carrier] ax0 ay0 ax1 ay1
    lassign [dict get $boxes $next] bx0 by0 bx1 by1
    check [expr {$ay1 == $by0 && $ax0 == $bx0 && $ax1 == $bx1}] \
        "u_carrier$next abuts u_carrier$carrier along the whole long edge (gap [expr {($by0 - $ay1) / double($dbu)}] um)"
}

# A pin shape that touches a sibling's outline would short across the seam.
set touching {}
foreach carrier $carriers {
    foreach iterm [[$top findInst u_carrier$carrier] getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$iterm getBBox]
        foreach other $carriers {
            lassign [dict get $boxes $other] x0 y0 x1 y1
            if {$other != $carrier && [$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0} {
                lappend touching u_carrier$carrier/[[$iterm getMTerm] getName]
            }
        }
    }
}
check [expr {[llength $touching] == 0}] "no pin touches a sibling ([llength $touching] found)"
write_def $out/balkhash_stack.def

# Stack constraints
# The block counts its port delays from a reference register's clock
# arrival, which the Liberty hides. Each delay is moved onto the stack's
# ports by that arrival at this corner: later by the late arrival for
# input max and output min, earlier by the early one otherwise. The clock
# pins keep the ideal edge that the model was written with, so their
# drivers are left out. The model's arcs carry no derate, so the block's
# derates are kept; they cost the outputs the common clock path credit
# that the block's own timing gives back.
set insertion [dict create]
set stream [open $::env(TRIAL_INSERTION)]
foreach line [lrange [split [string trim [read $stream]] "\n"] 1 end] {
    lassign [split $line ,] clock reference early late
    dict set insertion $clock [list $early $late]
}
close $stream
check [expr {[dict exists $insertion core_clk] && [dict exists $insertion axi_clk]}] \
    "clock insertion given for [join [dict keys $insertion] {, }]"

set stream [open $::env(TRIAL_SDC)]
set text [regsub -all {\\\n\s*} [read $stream] " "]
close $stream

set derived {}
set dropped [dict create]
foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set command [lindex [split $line] 0]
    if {$command in {create_clock set_clock_uncertainty set_clock_latency set_propagated_clock set_timing_derate}} {
        lappend derived $line
    } elseif {[regexp {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{[^\}]+\}\] \[get_ports \{(\S+)\}\]$} \
                   $line -> command value clock limit port]} {
        lassign [dict get $insertion $clock] early late
        if {$command eq "set_input_delay"} {
            set value [expr {$value + ($limit eq "max" ? $late : $early)}]
        } else {
            set value [expr {$value - ($limit eq "max" ? $early : $late)}]
        }
        foreach top [stack_ports $port] {
            lappend derived [format "%s %.4f -clock \[get_clocks {%s}\] -%s -add_delay \[get_ports {%s}\]" $command $value $clock $limit $top]
        }
    } elseif {[regexp {^(set_load .*|set_driving_cell .*|set_case_analysis \S+) \[get_ports \{(\S+)\}\]$} $line -> head port]} {
        if {$command eq "set_driving_cell" && $port in {core_clk axi_clk}} {
            dict incr dropped "set_driving_cell on a clock"
            continue
        }
        foreach top [stack_ports $port] {
            lappend derived "$head \[get_ports {$top}\]"
        }
    } elseif {$command eq "set_false_path" && [regexp {^set_false_path -hold -from \[list ((?:\[get_ports \{\S+\}\]\s*)+)\]$} $line -> ports]} {
        set tops [concat {*}[lmap port [regexp -all -inline {\{\S+\}} $ports] {stack_ports [string trim $port "{}"]}]]
        lappend derived "set_false_path -hold -from \[get_ports {$tops}\]"
    } else {
        dict incr dropped $command
    }
}
dict for {command count} $dropped {
    puts "left out of the stack constraints: $command ($count)"
}

set stream [open $out/balkhash_stack.sdc w]
puts $stream "# Stack constraints at the $corner corner, derived from [file tail $::env(TRIAL_SDC)] by scripts/stack_trial.tcl"
puts $stream [join $derived "\n"]
close $stream
read_sdc $out/balkhash_stack.sdc

# Port groups
# Setup and hold per group, on the three carriers together. The interface
# leaves the protection bits and address bits 1:0 unread and the response
# codes constant, so the model has no arc on them. Any other port without
# an arc, or with an arc but no check, is a miss.
set unused_ports {s_axi_awprot s_axi_arprot s_axi_awaddr[0] s_axi_awaddr[1]
    s_axi_araddr[0] s_axi_araddr[1] s_axi_bresp s_axi_rresp}
set modelled [dict create]
foreach edge [get_timing_edges -of_objects [get_cells u_carrier0]] {
    dict set modelled [get_property [get_property $edge from_pin] lib_pin_name] 1
    dict set modelled [get_property [get_property $edge to_pin] lib_pin_name] 1
}

set groups {
    samples {s_smp_}
    results {m_res_}
    registers {s_axi_}
    scan {scan_in scan_out}
}
set report [open $out/port_groups.txt w]
puts $report [format "%-10s %-6s %5s %8s %8s %8s %s" group dir ports setup hold missing "without arc"]
dict for {group prefixes} $groups {
    foreach direction {input output} {
        set names {}
        set without_arc {}
        dict for {name pin} $pin_direction {
            foreach prefix $prefixes {
                if {$pin eq $direction && [string match $prefix* $name]} {
                    if {[dict exists $modelled $name]} {
                        lappend names $name
                    } else {
                        lappend without_arc $name
                    }
                    break
                }
            }
        }
        set unexpected {}
        foreach name $without_arc {
            if {$name ni $unused_ports && [regsub {\[\d+\]$} $name ""] ni $unused_ports} {
                lappend unexpected $name
            }
        }
        check [expr {[llength $unexpected] == 0}] \
            "$group [string range $direction 0 2]: every port has an arc but the unused ones ([llength $without_arc] without[expr {[llength $unexpected] ? ", unexpected: [lrange $unexpected 0 4]" : ""}])"
        if {[llength $names] == 0} {
            continue
        }

        set ports [get_ports [concat {*}[lmap name $names {stack_ports $name}]]]
        set missing 0
        set worst {max 1e30 min 1e30}
        foreach port $ports {
            foreach limit {max min} {
                if {$direction eq "input"} {
                    set paths [find_timing_paths -from $port -path_delay $limit -group_path_count 1]
                } else {
                    set paths [find_timing_paths -to $port -path_delay $limit -group_path_count 1]
                }
                if {[llength $paths] == 0} {
                    incr missing
                    continue
                }
                set slack [get_property [lindex $paths 0] slack]
                if {$slack < [dict get $worst $limit]} {
                    dict set worst $limit $slack
                }
            }
        }
        set setup [dict get $worst max]
        set hold [dict get $worst min]
        set line [format "%-10s %-6s %5d %+8.3f %+8.3f %8d %s" $group [string range $direction 0 2] [llength $ports] \
                      $setup $hold $missing [join [lsort -dictionary $without_arc] " "]]
        puts $report $line
        puts "timing $corner $line"
        check [expr {$missing == 0 && $setup >= 0 && $hold >= 0}] \
            "$group [string range $direction 0 2] at $corner: setup [format %+.3f $setup], hold [format %+.3f $hold], $missing checks missing"
    }
}
close $report

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $out/setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $out/hold.rpt

if {$failures > 0} {
    puts "FAIL stack trial at $corner: $failures checks failed"
    exit 1
}
puts "PASS stack trial at $corner"
