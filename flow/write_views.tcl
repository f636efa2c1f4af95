# ==============================================================================
# write_views.tcl : hand-off timing model, abstract and pin order
# ==============================================================================
# VIEW_CORNER names the one corner loaded in this session. With several
# loaded, the fast model would take the slow clock-to-output delays.
# VIEW_LAYOUT names the final layout, its DEF and the DEF's MD5, in the header
# that each view starts with; the header holds no date, so that the same
# layout gives the same files, byte for byte.
source [file join [file dirname [info script]] nearest_edge.tcl]
set view_corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
set layout $::env(VIEW_LAYOUT)
set corner_label [dict get {slow "SS, the slow corner" fast "FF, the fast corner"} $view_corner]
set ::pdec_views 1
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PDEC_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Header
# ------------------------------------------------------------------------------
# Writes the lines in front of a file's content, each behind the comment mark
# of its format (first, middle and last line). The writer's own stamp line,
# which names the tool and its build, is dropped, since this header names the
# generator.
proc put_header {file marks lines} {
    lassign $marks first middle last
    set in [open $file]
    set content [join [lsearch -all -inline -not -regexp [split [read $in] \n] {generated-by: }] \n]
    close $in
    set head {}
    foreach line $lines {
        lappend head [string trimright "[expr {[llength $head] ? $middle : $first}]$line"]
    }
    if {$last ne ""} { lappend head $last }
    set output [open $file w]
    puts -nonewline $output "[join $head \n]\n$content"
    close $output
}

# The generator, the layout (VIEW_LAYOUT: the DEF and its MD5) and the copy
proc generated_by {generator} {
    lassign $::layout def digest
    list "Generator: make handoff, $generator" \
        "Layout:    $def, the final layout," \
        "           MD5 $digest" \
        "Committed as views/[file tail $::view_file]; the sign-off run compares it with" \
        "the build's copy (\[\[rebuilt\]\] of signoff/pdec.toml)." ""
}

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------
# The model holds the source latency, so the chip's own is added at the top.
set_clock_latency -source 0 [all_clocks]
set view_file $out/pdec_$view_corner.lib
write_timing_model -library_name pdec_$view_corner $view_file
put_header $view_file {"/* " " * " " */"} [concat \
    [list "pdec_$view_corner.lib : timing model of pdec at $corner_label, mission mode" ""] \
    [generated_by "flow/write_views.tcl (write_timing_model)"] \
    [list "Written with the final netlist and parasitics, the clocks propagated from" \
         "the clock pins with a source latency of 0 and no drivers on the inputs." \
         "The setup and hold arcs hold the block's derates; the clock-to-output" \
         "arcs hold none and take the chip's. doc/integration.rst gives the use" \
         "and the limits of the model."]]

# ------------------------------------------------------------------------------
# Abstract and pin order
# ------------------------------------------------------------------------------
if {$view_corner eq "slow"} {
    set view_file $out/pdec.lef
    write_abstract_lef -bloat_occupied_layers $view_file
    put_header $view_file {"# " "# " ""} [concat \
        [list "pdec.lef : abstract of pdec for placement and routing at the top" ""] \
        [generated_by "flow/write_views.tcl (write_abstract_lef)"] \
        [list "Outline, signal and supply pins, and obstructions over every layer that" \
             "the block uses."]]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set view_file $out/pdec_pins.csv
    set pins [open $view_file w]
    foreach line [concat \
        [list "pdec_pins.csv : pin order of pdec" ""] \
        [generated_by "flow/write_views.tcl"] \
        [list "One row a pin shape: port, direction, nearest die edge, layer and the" \
             "shape's center in um from the die's south-west corner, block in R0."]] {
        puts $pins [string trimright "# $line"]
    }
    puts $pins "port,direction,edge,layer,x_um,y_um"
    foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                set edge [nearest_edge $die $x $y]
                puts $pins [format "%s,%s,%s,%s,%.3f,%.3f" [$bterm getName] [string tolower [$bterm getIoType]] \
                    $edge [[$box getTechLayer] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            }
        }
    }
    close $pins
}
