# ==============================================================================
# write_views.tcl : hand-off timing model, abstract and pin order
# ==============================================================================
# VIEW_CORNER names the one corner loaded in this session. With several
# loaded, the fast model would take the slow clock-to-output delays.
set view_corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
set ::pdec_views 1
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PDEC_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------
# The model holds the source latency, so the chip's own is added at the top.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name pdec_$view_corner $out/pdec_$view_corner.lib

# ------------------------------------------------------------------------------
# Abstract and pin order
# ------------------------------------------------------------------------------
if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/pdec.lef
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set pins [open $out/pdec_pins.csv w]
    puts $pins "port,direction,edge,layer,x_um,y_um"
    foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                # The nearest edge, so that a pin near a corner is given its own edge
                set distances [list north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
                                   west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
                set edge north
                foreach {side distance} $distances {
                    if {$distance < [dict get $distances $edge]} { set edge $side }
                }
                puts $pins [format "%s,%s,%s,%s,%.3f,%.3f" [$bterm getName] [string tolower [$bterm getIoType]] \
                    $edge [[$box getTechLayer] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            }
        }
    }
    close $pins
}
