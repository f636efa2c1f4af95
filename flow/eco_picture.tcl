# ==============================================================================
# eco_picture.tcl : new cells of the functional ECO
# ==============================================================================
foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

set out $::env(PICTURE_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# West end of the die with the ECO's cells
# ------------------------------------------------------------------------------
# The new gates, clock gates and repair cells (feco_*) and the counter's
# flip-flops are highlighted over the placed cells; wiring is left out.
select -type Inst -name feco_* -highlight 0
select -type Inst -name u_result.jobs_failed* -highlight 1
set view_options {-display_option {{Nets/*} false} -display_option {{Instances/Physical/*} false}}
set area {0 0 140 133.154}
save_image -resolution [expr {140.0 / 1600}] {*}$view_options -area $area $out/eco_cells.png
