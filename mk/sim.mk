# ==============================================================================
# sim.mk : model, vectors, bench and sign-off groups of pdec
# ==============================================================================

PYTHON       ?= python3
SIGNOFF      ?= signoff
SIGNOFF_CFG   = signoff/pdec.toml
SIGNOFF_JOBS ?= 6

.PHONY: model-test cases cases-check bench bench-random ci-signoff signoff-function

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
	@$(MAKE) --no-print-directory bench-random

ci-signoff:
	$(SIGNOFF) run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci

signoff-function:
	$(SIGNOFF) run $(SIGNOFF_CFG) --only function -j $(SIGNOFF_JOBS) --out build/signoff/function

# ------------------------------------------------------------------------------
# Bench from random starts
# ------------------------------------------------------------------------------
# The sign-off bench starts every flip-flop at 0. Here the same bench, built
# with the sign-off command's Verilator options, runs each of its runs from the
# random flip-flop values of every seed.
VERILATOR      ?= verilator
RANDOM_DIR      = build/bench_random
RANDOM_BENCH    = $(RANDOM_DIR)/obj/bench
RANDOM_SEEDS   ?= 1 2 3
RANDOM_JOBS    ?= 2
RANDOM_THREADS ?= 3
RANDOM_WALL    ?= 300

BENCH_TOP    = $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES  = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_PERIOD = $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
BENCH_MODELS = tb/cells/asap7_cells.sv tb/macros/fakeram7_64x256.sv tb/macros/fakeram_256x64.sv

# Runs are named as the sign-off command names them, "+test=a +seed=2" as
# test=a,seed=2
BENCH_RUNS = $(shell $(PYTHON) -c 'import json; runs = json.load(open("design.json"))["bench"]["plusargs"]; \
               print(" ".join(",".join(word.lstrip("+") for word in run.split()) for run in runs))')

$(RANDOM_BENCH): $(RTL_FILES) $(BENCH_FILES) $(BENCH_MODELS)
	@mkdir -p $(RANDOM_DIR)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
	  --x-initial unique --x-assign unique --top-module $(BENCH_TOP) -o bench \
	  --Mdir $(RANDOM_DIR)/obj -j $(RANDOM_THREADS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  -Itb -Irtl $(BENCH_MODELS) $(RTL_FILES) $(BENCH_FILES) \
	  > $(RANDOM_DIR)/build.log 2>&1 || { tail -20 $(RANDOM_DIR)/build.log; exit 1; }

# A run passes with exit 0 and its BENCH PASS line, and with no BENCH FAIL,
# failed assertion or other Verilator error in its log.
bench-random: $(RANDOM_BENCH)
	@test -n "$(BENCH_RUNS)" || { echo "bench-random: no runs read from design.json"; exit 1; }
	@rm -rf $(RANDOM_DIR)/runs
	@mkdir -p $(RANDOM_DIR)/runs
	@for seed in $(RANDOM_SEEDS); do for run in $(BENCH_RUNS); do echo $$seed $$run; done; done \
	  | xargs -P $(RANDOM_JOBS) -L 1 sh -c 'log=$(RANDOM_DIR)/runs/seed$$0.$$1.log; \
	    timeout $(RANDOM_WALL) $(RANDOM_BENCH) +verilator+rand+reset+2 +verilator+seed+$$0 \
	      +$$(echo $$1 | sed "s/,/ +/g") +period_ns=$(BENCH_PERIOD) > $$log 2>&1; echo $$? > $$log.exit'
	@passed=0; failed=0; \
	for seed in $(RANDOM_SEEDS); do for run in $(BENCH_RUNS); do \
	  log=$(RANDOM_DIR)/runs/seed$$seed.$$run.log; \
	  if [ "$$(cat $$log.exit)" = 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL\|%Error\|%Fatal" $$log; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "bench-random: seed $$seed, $$run FAILED (exit $$(cat $$log.exit)): $$(grep -m1 "BENCH FAIL\|%Error\|%Fatal" $$log)"; \
	  fi; \
	done; done; \
	echo "bench-random: seeds $(RANDOM_SEEDS), $(words $(BENCH_RUNS)) runs each"; \
	echo "bench-random: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
