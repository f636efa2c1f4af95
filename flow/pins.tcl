# ==============================================================================
# pins.tcl : pin sides of pdec, from the data flow
# ==============================================================================
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set center [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

proc edge_span {edge from to} {
    format "%s:%.3f-%.3f" $edge $from $to
}

proc ports_named {patterns} {
    set names {}
    foreach port [get_ports $patterns] { lappend names [get_full_name $port] }
    return $names
}

# ------------------------------------------------------------------------------
# North edge
# ------------------------------------------------------------------------------
# Clock and reset take the middle. The channel memories stand just east of the
# center line, so the LLR beats and descriptors enter over the intake west of
# them.
set_io_pin_constraint -group -order -pin_names [ports_named {clk rst_n}] \
    -region [edge_span top [expr {$center - 1.0}] [expr {$center + 1.0}]]
set_io_pin_constraint -pin_names [ports_named {llr_*}] \
    -region [edge_span top [expr {$center - 24.0}] [expr {$center - 2.0}]]
set_io_pin_constraint -pin_names [ports_named {job_*}] \
    -region [edge_span top [expr {$center - 48.0}] [expr {$center - 26.0}]]

# ------------------------------------------------------------------------------
# South edge
# ------------------------------------------------------------------------------
# Results just east of the center line, scan in the east part
set_io_pin_constraint -pin_names [ports_named {res_*}] \
    -region [edge_span bottom [expr {$center + 1.0}] [expr {$center + 21.0}]]
set_io_pin_constraint -pin_names [ports_named {scan_*}] \
    -region [edge_span bottom [expr {[$die xMin] / double($dbu) + $die_width * 0.60}] \
                 [expr {[$die xMin] / double($dbu) + $die_width * 0.80}]]

# ------------------------------------------------------------------------------
# West edge
# ------------------------------------------------------------------------------
# AHB-Lite port with its clock and reset
set_io_pin_constraint -pin_names [ports_named {ahb_* hclk hresetn}] -region left:*

# Pins stay beside the core, out of the corners of the die.
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) \
    -corner_avoidance $::env(PIN_CORNER_UM)

# ------------------------------------------------------------------------------
# Pins of unread inputs
# ------------------------------------------------------------------------------
# The pin placer keeps only connected pins out of the corners, and puts the
# unread AHB-Lite inputs into the west edge's corners. They go onto every
# second M4 track from 0.96 um above the highest connected west-edge pin.
set unread {}
set west_top 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[$box xMin] > [$die xMin] + $dbu} continue
    if {[llength [$net getITerms]] == 0} {
        lappend unread [$bterm getName]
    } else {
        set west_top [expr {max($west_top, ([$box yMin] + [$box yMax]) / 2)}]
    }
}
set pin_y [expr {$west_top + 960}]
foreach name [lsort -dictionary $unread] {
    place_pin -pin_name $name -layer $::env(PIN_LAYER_HORIZONTAL) -pin_size {0.084 0.024} \
        -location [list [expr {([$die xMin] + 42) / double($dbu)}] [expr {$pin_y / double($dbu)}]]
    set pin_y [expr {$pin_y + 192}]
}
if {$pin_y - 192 > [$die yMax] - $::env(PIN_CORNER_UM) * $dbu} {
    error "pins.tcl: the unread inputs' pins reach the north-west corner"
}
puts "pins.tcl: [llength $unread] pins of unread inputs placed above [expr {$west_top / double($dbu)}] um on the west edge"
