# Detailed routes of the ECO stages that stop on a shut-in pin
# A route that stops on a pin without an access point returns the
# instances of all such pins, which its messages name:
#   [ERROR DRT-0073] No access point for spare_g152_mux2_3/X (sg13g2_mux2_1).
# Any other failure is raised again.
proc blocked_detailed_route {route_args} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
        return {}
    }
    set blocked [lsort -unique [lmap {match name} [regexp -all -inline -line {No access point for (\S+)/\S+} $log] {set name}]]
    if {[llength $blocked] == 0} {
        error $message
    }
    return $blocked
}

# Detailed route of the metal-only stage
# The router cures antenna faults at the end of a route, and its cure puts
# in diode cells, which a metal-only change cannot take (run 29: ANTENNA_56
# and three fillers moved); -bridge_antennas cures them with metal bridges
# alone.
proc metal_detailed_route {route_args} {
    return [blocked_detailed_route [concat $route_args -bridge_antennas]]
}
