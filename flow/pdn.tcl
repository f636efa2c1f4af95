# ==============================================================================
# pdn.tcl : rails, M9 straps, M8 and M9 ring, memory grid
# ==============================================================================
# Signals route on M1 to M7, so the supply stands on M8 and M9 alone and reaches
# the rails and the memory pins through via stacks. The M9 straps run north to
# south over the memories and end on a ring whose north and south sides are on
# M8, and the ring joins the columns of rows that the memories cut apart. M8
# carries no straps over the rows, because the grid builder wants the first
# strap layer above the rails to cross them and cannot close the rows that lie
# between parallel M8 straps.

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M9

# The ring keeps the wide-metal spacing of 1 um from the stacks on the outer rails.
add_pdn_ring -grid core -layers {M8 M9} -widths {1.600 1.600} -spacings {1.000 1.000} \
    -core_offsets {1.200 1.200}

# The M1 rails are doubled on M2, as the platform does, since M1 alone is too
# resistive to hold the drop between straps to 3%.
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 2.000 -pitch 7.200 -offset 2.700 \
    -extend_to_core_ring

add_pdn_connect -grid core -layers {M1 M2}
# One cut a level keeps each stack to a track or two of the signal layers.
add_pdn_connect -grid core -layers {M2 M9} -max_rows 1 -max_columns 1
# Wider cut pitch than the default, which breaks the deck's V8 spacing.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Memory grid
# ------------------------------------------------------------------------------
# The fakeram supply pins run east to west on M4 and meet the M9 straps over
# the memory.
define_pdn_grid -macro -name memories -voltage_domains CORE \
    -cells {fakeram_256x64 fakeram7_64x256} \
    -halo [lrepeat 4 $::env(MACRO_HALO_UM)]

add_pdn_connect -grid memories -layers {M4 M9} -max_rows 1 -max_columns 1
