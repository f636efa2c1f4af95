# ==============================================================================
# routed_picture.tcl : routed layout of pdec
# ==============================================================================
foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

set out $::env(PICTURE_DIR)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set resolution [expr {([$die xMax] - [$die xMin]) / double($dbu) / 2400}]

# ------------------------------------------------------------------------------
# Whole die
# ------------------------------------------------------------------------------
# The supply straps on M8 and M9 would hide the signal layers, so only the
# signal and clock wiring is drawn over the cells.
set view_options {-display_option {{Nets/Power} false} -display_option {{Nets/Ground} false}
                  -display_option {{Instances/Physical/*} false}}
save_image -resolution $resolution {*}$view_options $out/routed.png

# ------------------------------------------------------------------------------
# Middle of the die
# ------------------------------------------------------------------------------
# The densest routing lies around the center line, drawn here 60 um wide.
set center [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set height [expr {([$die yMax] - [$die yMin]) / double($dbu)}]
save_image -resolution [expr {$height / 1600.0}] {*}$view_options \
    -area [list [expr {$center - 30}] 0 [expr {$center + 30}] $height] $out/routed_middle.png
