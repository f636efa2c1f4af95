# ==============================================================================
# pre_cts.tcl : clock wire values ahead of the tree
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock wire values
# ------------------------------------------------------------------------------
# The platform takes clock wires at about 51 ohm/um, while the tree is routed
# on M4 and above. M5's values are nearer what the router will build.
set_wire_rc -clock -layer M5
