# ==============================================================================
# ci.mk : landing checks of pdec
# ==============================================================================
# The function checks of the sign-off command need only the sources, so they
# run beside the layout flow, those of the base and those of the ECO's
# patched copy side by side; the early checks and the equivalence proof wait
# for the placed design.

CI_LOG = build/ci

.PHONY: ci early

early: $(PLACED_DEF)
	$(SIGNOFF) run $(SIGNOFF_CFG) --early $(PLACED_DEF) -j $(SIGNOFF_JOBS) --out build/signoff/early

ci:
	@mkdir -p $(CI_LOG)
	@passed=0; failed=0; \
	step() { name=$$1; shift; start=$$(date +%s); \
	  if "$$@" > $(CI_LOG)/$$name.log 2>&1; then passed=$$((passed + 1)); echo "ci: $$name passed in $$(( $$(date +%s) - start )) s"; \
	  else failed=$$((failed + 1)); echo "ci: $$name FAILED in $$(( $$(date +%s) - start )) s"; tail -25 $(CI_LOG)/$$name.log; fi; }; \
	step model-test $(MAKE) -s model-test; \
	step cases-check $(MAKE) -s cases-check; \
	( $(MAKE) -s ci-signoff > $(CI_LOG)/signoff-function.log 2>&1; echo $$? > $(CI_LOG)/signoff-function.rc ) & function_job=$$!; \
	( $(MAKE) -s feco-bench > $(CI_LOG)/eco-function.log 2>&1; echo $$? > $(CI_LOG)/eco-function.rc ) & eco_job=$$!; \
	step place $(MAKE) -s place; \
	step check-layout $(MAKE) -s check-layout; \
	step check-vt $(MAKE) -s check-vt; \
	step check-layout-faults $(MAKE) -s check-layout-faults; \
	step equiv $(MAKE) -s equiv; \
	step early $(MAKE) -s early; \
	wait $$function_job $$eco_job; \
	for name in signoff-function eco-function; do \
	  if [ "$$(cat $(CI_LOG)/$$name.rc)" = 0 ]; then passed=$$((passed + 1)); echo "ci: $$name passed"; \
	  else failed=$$((failed + 1)); echo "ci: $$name FAILED"; fi; \
	  tail -15 $(CI_LOG)/$$name.log; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
