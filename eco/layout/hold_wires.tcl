# Wires that the router must leave as they are
#
# The detailed router loads the wires already in the design and moves them
# to make way for new ones, whatever their nets' priority or dont_touch. A
# special net's wires are obstacles that it never moves. So while the ECO
# routes, each held net's own wire is taken off the net and kept aside, a
# copy of it stands as special wires, and the net is marked special; then
# the copy goes and the net gets its own wire back. With both on the net at
# once, the router's last check read 2,801 cut shorts between the two.

# A special wire keeps only the layer's own spacing, where the net's
# non-default rule asks for more: held that way, a clock trunk on Metal5
# took an ECO wire one track away and 7 fF more. So each wire segment of a
# held net with such a rule stands wider by the difference on both long
# sides, and the router keeps new wires at the rule's spacing. Segments up
# to 1.5 um long, the tapers at pins, keep their width, and so do Metal1
# and Metal2, where new cells' pins are reached.
proc rule_margin {net layer} {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
        return 0
    }
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
        return 0
    }
    return [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
}

# A technology via's offset from its placed origin to the corner of its
# boxes, in database units
proc via_corner {via} {
    set x ""
    set y ""
    foreach box [$via getBoxes] {
        set x [expr {$x eq "" ? [$box xMin] : min($x, [$box xMin])}]
        set y [expr {$y eq "" ? [$box yMin] : min($y, [$box yMin])}]
    }
    return [list $x $y]
}

# Marks each net special, copies its wire as special wires and takes the
# wire off the net. Returns the wires taken off, to give to release_wires.
proc hold_wires {nets} {
    set taken [dict create]
    set shape [odb::dbShape]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set taper [expr {round(1.5 * $dbu)}]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            error "hold_wires: [$net getName] has no wire"
        }
        if {[llength [$net getSWires]] > 0} {
            error "hold_wires: [$net getName] has special wires already"
        }
        set swire [odb::dbSWire_create $net ROUTED]
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    error "hold_wires: [$net getName] has a via that is not the technology's"
                }
                lassign [via_corner $via] dx dy
                odb::dbSBox_create $swire $via [expr {[$shape xMin] - $dx}] [expr {[$shape yMin] - $dy}] NONE
            } else {
                set layer [$shape getTechLayer]
                set x0 [$shape xMin]
                set y0 [$shape yMin]
                set x1 [$shape xMax]
                set y1 [$shape yMax]
                set margin [rule_margin $net $layer]
                if {$margin > 0 && [$layer getRoutingLevel] >= 3 && max($x1 - $x0, $y1 - $y0) > $taper} {
                    if {$x1 - $x0 >= $y1 - $y0} {
                        set y0 [expr {$y0 - $margin}]
                        set y1 [expr {$y1 + $margin}]
                    } else {
                        set x0 [expr {$x0 - $margin}]
                        set x1 [expr {$x1 + $margin}]
                    }
                }
                odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
            }
        }
        $wire detach
        dict set taken [$net getName] $wire
        $net setSpecial
    }
    return $taken
}

# Takes the special wires off the held nets, marks them plain again and
# gives each its own wire back
proc release_wires {block taken} {
    dict for {name wire} $taken {
        set net [$block findNet $name]
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        if {[$net getWire] ne "NULL"} {
            error "release_wires: $name got a wire while it was held"
        }
        $wire attach $net
    }
}

# Copies of wires, kept off every net until they are put back. A detached
# wire can only be attached again or destroyed, so the router never sees
# it. Each copy is made on a net of its own without pins, named from the
# prefix, which must stay until the copy is attached elsewhere or
# destroyed; that net is special and dont_touch, so that the netlist update
# leaves it alone.
proc save_wires {block nets {prefix eco_wire_copy}} {
    set copies [dict create]
    set count 0
    foreach net $nets {
        set carrier [odb::dbNet_create $block ${prefix}_$count]
        $carrier setSpecial
        $carrier setDoNotTouch 1
        incr count
        set copy [odb::dbWire_create $carrier]
        $copy append [$net getWire]
        $copy detach
        dict set copies [$net getName] [list $copy $carrier]
    }
    return $copies
}

# Puts a saved copy back in place of the net's wire; the copy is used up.
proc restore_wire {net saved} {
    lassign $saved copy carrier
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $copy attach $net
    $carrier setDoNotTouch 0
    odb::dbNet_destroy $carrier
}

# Destroys copies that were not put back
proc drop_wires {copies} {
    dict for {name saved} $copies {
        lassign $saved copy carrier
        odb::dbWire_destroy $copy
        $carrier setDoNotTouch 0
        odb::dbNet_destroy $carrier
    }
}

# A wire's every shape, layer or via and box, sorted. The wire's encoding
# read by index ends at the wire's count, which can be short of its length
# and so leave out the last segments.
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return none
    }
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set list {}
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set name [expr {$via eq "NULL" ? "block_via" : [$via getName]}]
        } else {
            set name [[$shape getTechLayer] getName]
        }
        lappend list [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    return [lsort $list]
}

# Obstructions on the free tracks beside the clock tree's long wires, read
# from the file that scripts/clock_bands.py writes from the starting DEF.
# While they stand, the router keeps new wires off those tracks, so that no
# new neighbour adds coupling capacitance to one branch of the frozen tree.
# They go before the database is written (clear_clock_bands).
proc block_clock_bands {block path} {
    set tech [[ord::get_db] getTech]
    set stream [open $path]
    set bands {}
    while {[gets $stream line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        if {[llength $line] != 5} {
            close $stream
            error "block_clock_bands: unparsed line in $path: $line"
        }
        lassign $line name x0 y0 x1 y1
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} {
            close $stream
            error "block_clock_bands: no layer $name in the technology"
        }
        lappend bands [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
    }
    close $stream
    if {[llength $bands] == 0} {
        error "block_clock_bands: no obstruction in $path"
    }
    return $bands
}

proc clear_clock_bands {bands} {
    foreach obstruction $bands {
        odb::dbObstruction_destroy $obstruction
    }
}
