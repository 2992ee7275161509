# Wire and cut resistance back to the kit's technology LEF
# The platform's setRC.tcl writes its estimation values into the technology
# (2 ohms a via cut, where the kit has 20), and extraction reads them from
# there. Sign-off extracts with the LEF's values, so the tree is judged
# with them too.

set tech [ord::get_db_tech]
set layer ""
set stream [open $::env(TECH_LEF)]
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
        set layer $name
    } elseif {[regexp {^\s*END\s} $line]} {
        set layer ""
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)} $line -> value]} {
        [$tech findLayer $layer] setResistance $value
    }
}
close $stream
