# ==============================================================================
# dont_use.tcl : barred cells for the stages that repair without them
# ==============================================================================
# The floorplan's repair and the timing repair after placement read no barred
# cells of their own, and would bring back the smallest cells and flops of the
# other Vt flavours.
set_dont_use $::env(DONT_USE_CELLS)
