# Macro rows, columns and keep-outs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Geometry of the plan
# The centre row sits below the middle: the north channel carries the
# ingress, the residual slices, the covariance unit and the reconstruction
# bank, and gets 330 of every 590 um of channel height.
set recon_gap 90.0
set pair_gap 20.0
set north_share [expr {330.0 / 590.0}]

proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "RM_IHPSG13_*" [[$inst getMaster] getName]]
            && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] macros match $pattern"
    }
    return [lindex $found 0]
}

proc snap {value origin pitch} {
    return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

proc size_of {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Macros by instance name
for {set column 0} {$column < 4} {incr column} {
    set rx([expr {2 * $column}]) [find_macro "*u_slice${column}*u_rx_even*u_macro"]
    set rx([expr {2 * $column + 1}]) [find_macro "*u_slice${column}*u_rx_odd*u_macro"]
    set recon($column) [find_macro "*u_slice${column}*u_recon*u_macro"]
}
set south(1) [find_macro "*u_threshold*u_taps0*u_macro"]
set south(2) [find_macro "*u_threshold*u_taps1*u_macro"]
set south(3) [find_macro "*u_covariance*u_cov*u_macro"]

lassign [size_of $rx(0)] rx_width rx_height
lassign [size_of $recon(0)] recon_width recon_height
lassign [size_of $south(1)] south_width south_height

# Columns
# The reconstruction row is centred, and each column's two midamble macros
# sit over its reconstruction macro with the halos between them.
set row_width [expr {4 * $recon_width + 3 * $recon_gap}]
set first_column [expr {($core_left + $core_right - $row_width) / 2.0}]
for {set column 0} {$column < 4} {incr column} {
    set recon_x($column) [snap [expr {$first_column + $column * ($recon_width + $recon_gap)}] \
                              $core_left $site_width]
    set centre [expr {$recon_x($column) + $recon_width / 2.0}]
    set rx_x([expr {2 * $column}]) [snap [expr {$centre - $pair_gap / 2.0 - $rx_width}] $core_left $site_width]
    set rx_x([expr {2 * $column + 1}]) [snap [expr {$centre + $pair_gap / 2.0}] $core_left $site_width]
}

# Rows
# North row against the top of the core, pins down (R0). Centre and south
# rows are mirrored (MX), so their pins face north.
set north_y [snap [expr {$core_top - $rx_height}] $core_bottom $row_height]
set south_y $core_bottom
set channels [expr {$north_y - $south_y - $south_height - $recon_height}]
set recon_y [snap [expr {$south_y + $south_height + (1.0 - $north_share) * $channels}] \
                  $core_bottom $row_height]

for {set index 0} {$index < 8} {incr index} {
    place_macro -macro_name [$rx($index) getName] -location [list $rx_x($index) $north_y] \
        -orientation R0 -exact
}
for {set column 0} {$column < 4} {incr column} {
    place_macro -macro_name [$recon($column) getName] -location [list $recon_x($column) $recon_y] \
        -orientation MX -exact
}

# The south row lies under the three eastern columns, which leaves the west
# of the south channel free for the correlator bank.
foreach column {1 2 3} {
    place_macro -macro_name [$south($column) getName] -location [list $recon_x($column) $south_y] \
        -orientation MX -exact
}

foreach inst [$block getInsts] {
    if {[string match "RM_IHPSG13_*" [[$inst getMaster] getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# Narrow gaps
# A gap under 30 um between macros, or between a macro and the core edge,
# gets a placement blockage over its full width.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set limit [expr {round(30.0 * $dbu)}]
set blockages 0
foreach inst $macros {
    set box [$inst getBBox]
    set left [$box xMin]
    set bottom [$box yMin]
    set right [$box xMax]
    set top [$box yMax]
    set east [$core xMax]
    set north [$core yMax]
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$other_box xMin] >= $right && [$other_box yMin] < $top && [$other_box yMax] > $bottom} {
            set east [expr {min($east, [$other_box xMin])}]
        }
        if {[$other_box yMin] >= $top && [$other_box xMin] < $right && [$other_box xMax] > $left} {
            set north [expr {min($north, [$other_box yMin])}]
        }
    }
    if {$east > $right && $east - $right < $limit} {
        odb::dbBlockage_create $block $right $bottom $east $top
        incr blockages
    }
    if {$north > $top && $north - $top < $limit} {
        odb::dbBlockage_create $block $left $top $right $north
        incr blockages
    }
    if {[$box xMin] > [$core xMin] && [$box xMin] - [$core xMin] < $limit} {
        odb::dbBlockage_create $block [$core xMin] $bottom [$box xMin] $top
        incr blockages
    }
    if {[$box yMin] > [$core yMin] && [$box yMin] - [$core yMin] < $limit} {
        odb::dbBlockage_create $block $left [$core yMin] $right [$box yMin]
        incr blockages
    }
}

puts "floorplan: north row at [format %.2f $north_y], centre row at [format %.2f $recon_y],\
      south row at [format %.2f $south_y] um; $blockages placement blockages in narrow gaps"
