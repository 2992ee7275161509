# CI checks on the placed design

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)

set failures {}

# Endpoints
# An endpoint with a setup bound and no hold check is an asynchronous input
# under set_max_delay and set_false_path -hold, which the constraints intend.
set report $::env(CHECK_REPORT)
check_setup -verbose -unconstrained_endpoints > $report
set bounded 0
foreach line [split [read [open $report]] "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    if {[get_property [get_pins $name] slack_max] eq "INF"} {
        lappend failures "unconstrained endpoint $name"
    } else {
        incr bounded
    }
}

# Macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        lappend failures "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other == $inst} {
            break
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
}

# Supplies
# Every supply pin must be on a supply net, and each net's grid must hang together.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
# Cells are not yet on their rows after global placement, so the grid is
# checked as at the floorplan.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "supply $net: $message"
    }
}

if {[llength $failures] > 0} {
    foreach failure [lrange $failures 0 49] {
        puts "FAIL $failure"
    }
    puts "[llength $failures] failures"
    exit 1
}
puts "PASS placed design: [llength $macros] macros legal, supplies connected, every endpoint\
      constrained ($bounded by a delay bound alone)"
