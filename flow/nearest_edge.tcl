# ==============================================================================
# nearest_edge.tcl : the die edge nearest a point
# ==============================================================================
# Sourced by flow/write_views.tcl (pin order) and flow/pin_corners.tcl. Gives
# the die edge nearest the point (x, y), in database units, so that a pin
# near a corner is given its own edge; of equal distances, north comes first,
# then south, west and east.
proc nearest_edge {die x y} {
    set distances [list north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
                       west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
    set edge north
    foreach {side distance} $distances {
        if {$distance < [dict get $distances $edge]} { set edge $side }
    }
    return $edge
}
