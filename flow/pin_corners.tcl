# ==============================================================================
# pin_corners.tcl : pins out of the die corners, on the routed database
# ==============================================================================
# flow/pins.tcl places every pin at least PIN_CORNER_UM from the die corners,
# but global placement lets placed pins slide along their edge towards their
# cells: on r17 it took 35 pins of the west edge's south end to 4.1 to 7.4 um
# from the corner. Moving them back after global placement gave a different
# placement, whose tree missed the port skew (r18), so flow/eco.tcl sources
# this script in its first round instead, and routes their nets again. Each
# pin nearer than PIN_CORNER_UM to a corner along its edge moves back to
# PIN_CORNER_UM, on its own track, and the pins beyond it move on in turn
# where they would stand closer than two tracks; every other pin stays.
# ::pin_corners_moved holds the names of the moved pins.
source [file join [file dirname [info script]] nearest_edge.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set corner [expr {round($::env(PIN_CORNER_UM) * $dbu)}]

# Pins by edge: {along bterm layer width height x y}, "along" measured from
# the edge's low end (south or west)
set edges {north {} south {} west {} east {}}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} { error "pin_corners.tcl: [$bterm getName] has [llength $bpins] pins" }
    set boxes [[lindex $bpins 0] getBoxes]
    if {[llength $boxes] != 1} { error "pin_corners.tcl: [$bterm getName] has [llength $boxes] shapes" }
    set box [lindex $boxes 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set edge [nearest_edge $die $x $y]
    set along [expr {$edge in {north south} ? $x - [$die xMin] : $y - [$die yMin]}]
    dict lappend edges $edge [list $along $bterm [$box getTechLayer] [$box getDX] [$box getDY] $x $y]
}

set ::pin_corners_moved {}
dict for {edge pins} $edges {
    if {![llength $pins]} continue
    set length [expr {$edge in {north south} ? [$die dx] : [$die dy]}]
    set pins [lsort -integer -index 0 $pins]
    set positions {}
    foreach pin $pins { lappend positions [lindex $pin 0] }
    set step [expr {2 * [[lindex [lindex $pins 0] 2] getPitch]}]
    # From the low corner up, then from the high corner down
    set low $corner
    for {set i 0} {$i < [llength $positions]} {incr i} {
        set at [lindex $positions $i]
        if {$at >= $low} break
        set at [expr {$at + (($low - $at + $step - 1) / $step) * $step}]
        lset positions $i $at
        set low [expr {$at + $step}]
    }
    set high [expr {$length - $corner}]
    for {set i [expr {[llength $positions] - 1}]} {$i >= 0} {incr i -1} {
        set at [lindex $positions $i]
        if {$at <= $high} break
        set at [expr {$at - (($at - $high + $step - 1) / $step) * $step}]
        lset positions $i $at
        set high [expr {$at - $step}]
    }
    foreach pin $pins at $positions {
        lassign $pin along bterm layer width height x y
        if {$at == $along} continue
        if {$edge in {north south}} { set x [expr {[$die xMin] + $at}] } else { set y [expr {[$die yMin] + $at}] }
        place_pin -pin_name [$bterm getName] -layer [$layer getName] \
            -pin_size [list [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        puts [format "pin_corners.tcl: %s on the %s edge from %.3f to %.3f um" [$bterm getName] $edge \
                  [expr {$along / double($dbu)}] [expr {$at / double($dbu)}]]
        lappend ::pin_corners_moved [$bterm getName]
    }
}
puts "pin_corners.tcl: [llength $::pin_corners_moved] pins moved out of the die corners"
