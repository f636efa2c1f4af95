# ==============================================================================
# tapcell.tcl : row cuts, taps and end caps around the memories
# ==============================================================================
# Rows are cut a halo away from each memory. Pieces under the least width or
# height are dropped, since a short piece beside a memory gets no tap.
tapcell \
    -distance       $::env(TAP_DISTANCE_UM) \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master  $::env(TAP_CELL_NAME) \
    -halo_width_x   $::env(MACRO_HALO_UM) \
    -halo_width_y   $::env(MACRO_HALO_UM) \
    -row_min_width  $::env(ROW_MIN_UM) \
    -row_min_height $::env(ROW_MIN_UM)
