# ==============================================================================
# eco_settings.tcl : repair pricing of the timing ECO
# ==============================================================================
# Sourced by flow/eco.tcl before its repairs. On the routed block the ECO
# left 8 ends 37 ps short of setup (r16): laypnr's setup repair judged
# further steps worth less than their area, at 1% of the period for 2.1% of
# area. The ECO changes a few hundred cells of 140,000, so area counts for
# little here, and the repair may also rebuild the logic of failing cones.
set_opt_config -area_per_period 20
