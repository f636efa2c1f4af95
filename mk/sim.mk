# ==============================================================================
# sim.mk : model, vectors, bench and sign-off groups of pdec
# ==============================================================================

PYTHON       ?= python3
SIGNOFF      ?= signoff
SIGNOFF_CFG   = signoff/pdec.toml
SIGNOFF_JOBS ?= 6

.PHONY: model-test cases cases-check bench ci-signoff signoff-function

# ------------------------------------------------------------------------------
# Reference model and vectors
# ------------------------------------------------------------------------------
model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	$(PYTHON) model/gen_cases.py --check

# ------------------------------------------------------------------------------
# Bench and function checks of the sign-off command
# ------------------------------------------------------------------------------
bench:
	$(SIGNOFF) run $(SIGNOFF_CFG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

ci-signoff:
	$(SIGNOFF) run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci

signoff-function:
	$(SIGNOFF) run $(SIGNOFF_CFG) --only function -j $(SIGNOFF_JOBS) --out build/signoff/function
