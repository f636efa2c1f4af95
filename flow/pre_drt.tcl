# ==============================================================================
# pre_drt.tcl : filler and decap cells ahead of detailed routing
# ==============================================================================
# Decap cells placed after routing can break spacing to the wires, so every
# gap is filled before the router runs, and the new cells are joined to the
# supply nets.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
