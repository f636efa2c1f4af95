# ==============================================================================
# signoff.mk : whole sign-off of the routed block and own checks
# ==============================================================================
# 'make signoff' builds the block from the sources to GDS and the hand-off
# views, runs the sign-off command on it in full, both modes and every corner,
# records its figures in runs/signoff.csv, and then runs the project's own
# checks of what the command does not measure.

SIGNOFF_WHOLE_JOBS ?= 4

.PHONY: signoff signoff-whole own-checks layout-checks

signoff: handoff
	$(MAKE) signoff-whole
	$(MAKE) own-checks

signoff-whole:
	$(SIGNOFF) run $(SIGNOFF_CFG) -j $(SIGNOFF_WHOLE_JOBS) --record

# ------------------------------------------------------------------------------
# Own checks on the final layout
# ------------------------------------------------------------------------------
# Floorplan and utilization, SLVT share, skew and insertion delay, the scan
# flush, the four-state check after reset and two bench runs on the final
# netlist.
own-checks: $(SIGNED_DEF) $(FLOORPLAN_DEF)
	$(MAKE) layout-checks
	$(MAKE) clock-report CLOCK_STAGE=6_final CLOCK_VARIANT=eco
	$(MAKE) scan-flush x-check gl-bench GL_NETLIST=$(SIGNED_NETLIST)

# Floorplan rules and SLVT share on the built files, which nothing here
# remakes: a missing file fails. The sign-off command's fault runs call it on
# damaged copies of the final layout.
layout-checks:
	python3 scripts/check_layout.py --config flow/config.mk --netlist $(NETLIST) \
	    --floorplan $(FLOORPLAN_DEF) --placed $(SIGNED_DEF) --lef $(PICTURE_LEFS) \
	    --pending signoff/pending
	python3 scripts/check_vt.py --max-share 25 $(SIGNED_DEF)
