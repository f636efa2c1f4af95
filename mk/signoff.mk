# ==============================================================================
# signoff.mk : whole sign-off of both layouts and own checks
# ==============================================================================
# 'make signoff' builds the base block from the sources to GDS and its
# hand-off views, then the functional ECO of release 1.2 on it with its own
# views, and runs the sign-off command in full on both, each with
# SIGNOFF_WHOLE_JOBS jobs, and then the project's own checks of what the
# command does not measure on both layouts. The ECO is built while the
# base's run goes on, and the ECO's run follows it: side by side at six jobs
# each, the two runs needed more than the machine's 48 GB, and the kernel
# stopped the base's (run r20). A failure of the base's run stops neither
# the ECO's build nor its run; every part runs, and the target fails at the
# end if one of them failed, with a line for each.

SIGNOFF_WHOLE_JOBS  ?= 4
SIGNOFF_WHOLE_FLAGS ?= --record
FECO_SIGNOFF_FLAGS  ?= $(SIGNOFF_WHOLE_FLAGS)
SIGNOFF_LOGS         = build/signoff/logs

.PHONY: signoff signoff-whole own-checks layout-checks check-sdc check-model model-tolerance

# The whole runs' faults read the hand-off views, the final layouts and the
# floorplan DEF, so all are built before them.
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/*.rc
	@part() { name=$$1; shift; echo "signoff: $$name started, log $(SIGNOFF_LOGS)/$$name.log"; \
	  "$$@" > $(SIGNOFF_LOGS)/$$name.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/$$name.rc; \
	  echo "signoff: $$name ended with exit $$(cat $(SIGNOFF_LOGS)/$$name.rc)"; }; \
	part base-build $(MAKE) handoff $(FLOORPLAN_DEF); \
	( part eco-build $(MAKE) feco-handoff ) & eco_job=$$!; \
	part base-signoff $(MAKE) signoff-whole; \
	wait $$eco_job; \
	if [ "$$(cat $(SIGNOFF_LOGS)/eco-build.rc)" = 0 ]; then \
	  part eco-signoff $(MAKE) feco-signoff-whole SIGNOFF_WHOLE_FLAGS="$(FECO_SIGNOFF_FLAGS)"; \
	else echo 1 > $(SIGNOFF_LOGS)/eco-signoff.rc; fi; \
	part base-own-checks $(MAKE) own-checks; \
	part eco-own-checks $(MAKE) feco-own-checks; \
	part eco-equiv $(MAKE) feco-equiv; \
	failed=0; \
	for name in base-build base-signoff eco-build eco-signoff base-own-checks eco-own-checks eco-equiv; do \
	  rc=$$(cat $(SIGNOFF_LOGS)/$$name.rc 2>/dev/null || echo missing); \
	  verdict=$$(grep -h "^SIGNOFF " $(SIGNOFF_LOGS)/$$name.log 2>/dev/null | tail -1); \
	  echo "signoff: $$name exit $$rc $$verdict"; \
	  [ "$$rc" = 0 ] || failed=1; \
	done; \
	[ $$failed = 0 ]

signoff-whole:
	$(SIGNOFF) run $(SIGNOFF_CFG) -j $(SIGNOFF_WHOLE_JOBS) $(SIGNOFF_WHOLE_FLAGS)

# ------------------------------------------------------------------------------
# Own checks on the final layout
# ------------------------------------------------------------------------------
# Floorplan and utilization, SLVT share, skew and insertion delay, the scan
# flush, the four-state check after reset, two bench runs on the final
# netlist, and the hand-off views against the layout.
# Every check runs, and a failing one fails the target once all have run.
own-checks: $(SIGNED_DEF) $(FLOORPLAN_DEF) $(addprefix $(HANDOFF)/,$(RELEASED_VIEWS))
	$(MAKE) -k layout-checks clock-report scan-flush x-check gl-bench check-sdc check-model \
	    CLOCK_STAGE=6_final CLOCK_VARIANT=$(SIGNED_VARIANT) GL_NETLIST=$(SIGNED_NETLIST)

# Floorplan rules and SLVT share on the built files, which nothing here
# remakes: a missing file fails. The sign-off command's fault runs call it on
# damaged copies of the final layout.
LAYOUT_NETLIST ?= $(NETLIST)

layout-checks:
	$(CHECK_LAYOUT) --netlist $(LAYOUT_NETLIST) --placed $(SIGNED_DEF)
	python3 scripts/check_vt.py --max-share 25 $(SIGNED_DEF)

# ------------------------------------------------------------------------------
# Hand-off views against the layout
# ------------------------------------------------------------------------------
# Like layout-checks, these read the built views and layout, which nothing here
# remakes: a missing file fails. The sign-off command's fault runs call
# check-model on a damaged copy of a timing model.
#
# check-sdc: the final netlist with its parasitics is timed under each hand-off
# constraint file, which must read with no warning, and its port slacks must
# equal those under the flow's own constraints, which 'make handoff' wrote.
CHECK_SDC_CASES  ?= $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
CHECK_SDC_PS     ?= 0.01

check-sdc: $(foreach case,$(CHECK_SDC_CASES),$(VIEWS_WORK)/handoff_$(case).csv)
	python3 scripts/check_model.py sdc --tolerance $(CHECK_SDC_PS) --labels $(CHECK_SDC_CASES) \
	    --original $(foreach case,$(CHECK_SDC_CASES),$(VIEWS_WORK)/flow_$(case).csv) \
	    --handoff $^ --logs $(^:.csv=.log)

$(VIEWS_WORK)/handoff_%.csv: FORCE
	@mkdir -p $(VIEWS_WORK)
	$(call run_port_slacks,$(SIGNED_NETLIST),pdec,$(ECO_RESULTS)/6_final.spef,,$(lastword $(subst _, ,$*)),$(HANDOFF)/pdec_$*.sdc,,$@,$(@:.csv=.log))

# check-model: each corner's timing model, as the one cell of a wrapper, and
# the final netlist with its parasitics are timed under the same constraints,
# the corner's mission-mode hand-off file and scripts/check_model_reset.sdc, and
# their port slacks must agree within the tolerances of doc/integration.rst;
# the abstract and the pin order must match the final DEF.
CHECK_MODEL_CORNERS ?= $(VIEW_CORNERS)

check-model: $(foreach corner,$(CHECK_MODEL_CORNERS),$(VIEWS_WORK)/layout_func_$(corner).csv $(VIEWS_WORK)/model_func_$(corner).csv)
	python3 scripts/check_model.py timing --corners $(CHECK_MODEL_CORNERS) \
	    --libs $(foreach corner,$(CHECK_MODEL_CORNERS),$(HANDOFF)/pdec_$(corner).lib) \
	    --layout $(foreach corner,$(CHECK_MODEL_CORNERS),$(VIEWS_WORK)/layout_func_$(corner).csv) \
	    --model $(foreach corner,$(CHECK_MODEL_CORNERS),$(VIEWS_WORK)/model_func_$(corner).csv)
	python3 scripts/check_model.py lef --lef $(HANDOFF)/pdec.lef --def $(SIGNED_DEF) --pins $(HANDOFF)/pdec_pins.csv

# model-tolerance: the terms of check-model's tolerance measured on the final
# layout (doc/integration.rst, section 8.3), and the tolerance that they give,
# which must be the one that the check holds. The ideal copy of a corner's
# hand-off constraints gives every input an ideal transition in place of its
# driver; the router times the final layout under it in its own timer.
model-tolerance: $(foreach corner,$(CHECK_MODEL_CORNERS),$(foreach design,layout model layout_ideal model_ideal router_ideal,$(VIEWS_WORK)/$(design)_func_$(corner).csv))
	python3 scripts/check_model.py terms --corners $(CHECK_MODEL_CORNERS) \
	    --libs $(foreach corner,$(CHECK_MODEL_CORNERS),$(HANDOFF)/pdec_$(corner).lib) \
	    $(foreach design,layout model layout_ideal model_ideal router_ideal,--$(subst _,-,$(design)) \
	      $(foreach corner,$(CHECK_MODEL_CORNERS),$(VIEWS_WORK)/$(design)_func_$(corner).csv))

$(VIEWS_WORK)/ideal_func_%.sdc: FORCE
	@mkdir -p $(VIEWS_WORK)
	@grep -q '^set_driving_cell .* \[all_inputs\]$$' $(HANDOFF)/pdec_func_$*.sdc \
	  || { echo "model-tolerance: $(HANDOFF)/pdec_func_$*.sdc gives no driver to all inputs"; exit 1; }
	sed 's/^set_driving_cell .* \[all_inputs\]$$/set_input_transition 0 [all_inputs]/' $(HANDOFF)/pdec_func_$*.sdc > $@

$(VIEWS_WORK)/layout_ideal_func_%.csv: $(VIEWS_WORK)/ideal_func_%.sdc FORCE
	$(call run_port_slacks,$(SIGNED_NETLIST),pdec,$(ECO_RESULTS)/6_final.spef,,$*,$<,scripts/check_model_reset.sdc,$@,$(@:.csv=.log))

$(VIEWS_WORK)/model_ideal_func_%.csv: $(VIEWS_WORK)/model_wrapper_%.v $(VIEWS_WORK)/ideal_func_%.sdc FORCE
	$(call run_port_slacks,$<,pdec_model,,$(HANDOFF)/pdec_$*.lib,$*,$(VIEWS_WORK)/ideal_func_$*.sdc,scripts/check_model_reset.sdc,$@,$(@:.csv=.log))

$(VIEWS_WORK)/router_ideal_func_%.csv: $(VIEWS_WORK)/ideal_func_%.sdc FORCE
	$(call run_router_port_slacks,$*,$<,scripts/check_model_reset.sdc,$@)

.PRECIOUS: $(VIEWS_WORK)/model_wrapper_%.v $(VIEWS_WORK)/ideal_func_%.sdc
$(VIEWS_WORK)/model_wrapper_%.v: FORCE
	@mkdir -p $(VIEWS_WORK)
	python3 scripts/check_model.py wrapper --lib $(HANDOFF)/pdec_$*.lib --out $@

$(VIEWS_WORK)/layout_func_%.csv: FORCE
	@mkdir -p $(VIEWS_WORK)
	$(call run_port_slacks,$(SIGNED_NETLIST),pdec,$(ECO_RESULTS)/6_final.spef,,$*,$(HANDOFF)/pdec_func_$*.sdc,scripts/check_model_reset.sdc,$@,$(@:.csv=.log))

$(VIEWS_WORK)/model_func_%.csv: $(VIEWS_WORK)/model_wrapper_%.v FORCE
	$(call run_port_slacks,$<,pdec_model,,$(HANDOFF)/pdec_$*.lib,$*,$(HANDOFF)/pdec_func_$*.sdc,scripts/check_model_reset.sdc,$@,$(@:.csv=.log))
