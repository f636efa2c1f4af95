# ==============================================================================
# pictures.tcl : placed layout and global route of pdec
# ==============================================================================
# OpenROAD renders without a window, so the view is chosen by display options
# alone. The global route here serves the congestion picture only.
foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)
set_thread_count $::env(PICTURE_THREADS)

set out $::env(PICTURE_DIR)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set resolution [expr {([$die xMax] - [$die xMin]) / double($dbu) / 2400}]

# ------------------------------------------------------------------------------
# Center line
# ------------------------------------------------------------------------------
# Drawn as a thin M9 wire of a net of its own, since rulers need a window. It
# exists in this session only. The die's middle is the core's, whose margins
# are equal. A DEF gives no core, and its rows stop short at the memories.
set center [expr {([$die xMin] + [$die xMax]) / 2}]
set line [odb::dbNet_create $block center_line]
$line setSpecial
odb::dbSBox_create [odb::dbSWire_create $line ROUTED] [[ord::get_db_tech] findLayer M9] \
    [expr {$center - $dbu}] [$die yMin] [expr {$center + $dbu}] [$die yMax] STRIPE

set hidden_supplies {-display_option {{Nets/Power} false} -display_option {{Nets/Ground} false}}

# ------------------------------------------------------------------------------
# Placed layout
# ------------------------------------------------------------------------------
save_image -resolution $resolution {*}$hidden_supplies \
    -display_option {{Instances/Physical/*} false} \
    $out/placed.png

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# The overflow of this route is drawn from its report by congestion_map.py.
# The supply wiring is dropped from this session, because with its via stacks
# the router's set-up did not end within half an hour at this size. The layer
# adjustment stands in for the tracks that the stacks take. The clock nets have
# no tree yet, so nets of over 500 pins are left out, and three rounds of rip-up
# show where the congestion lies without closing it.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    }
}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.30
global_route -allow_congestion -skip_large_fanout_nets 500 -congestion_iterations 3 \
    -congestion_report_file $out/congestion.rpt -verbose

# ------------------------------------------------------------------------------
# Nets across the center line
# ------------------------------------------------------------------------------
set crossing 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getName] eq "center_line"} continue
    set xs {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} { lappend xs $x }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} { lappend xs $x }
    }
    if {[llength $xs] > 1 && [tcl::mathfunc::min {*}$xs] < $center && [tcl::mathfunc::max {*}$xs] > $center} {
        incr crossing
    }
}
set report [open $out/center_line.txt w]
puts $report [format "center_line_x_um %.3f" [expr {$center / double($dbu)}]]
puts $report "nets_across_center_line $crossing"
close $report
