# ==============================================================================
# sim.mk : simulator and router commands of the gate-level runs
# ==============================================================================
# mk/gatelevel.mk names the runs; the commands of the tools stand here.

POPPY       ?= poppy
LAYPNR      ?= /usr/local/bin/laypnr
SIM_THREADS ?= 4
SIM_WALL    ?= 3600

# ------------------------------------------------------------------------------
# Netlist of a layout database
# ------------------------------------------------------------------------------
# $(1) database, $(2) Verilog netlist
define write_db_netlist
	@test -f $(1) || { echo "$@: no database $(1)"; exit 1; }
	@mkdir -p $(dir $(2))
	GL_DB=$(1) GL_VERILOG=$(2) $(LAYPNR) -threads $(SIM_THREADS) -exit tb/gl/write_netlist.tcl \
	  > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
	@test -s $(2) || { echo "$@: $(2) was not written"; exit 1; }
endef

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
# Four states from X, cells without their timing. A time-out, a missing file
# or a run without its pass line fails like an error.
# $(1) cell libraries, $(2) sources, $(3) top, $(4) include folders,
# $(5) plusargs, $(6) log
define simulate
	@mkdir -p $(dir $(6))
	@for source in $(1) $(2); do test -f $$source || { echo "$@: no file $$source"; exit 1; }; done
	@echo "$(POPPY) sim $(3) $(5) > $(6)"
	@start=$$(date +%s); \
	timeout $(SIM_WALL) $(POPPY) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	  -nospecify --timescale 1ns/1ps $(addprefix -v ,$(1)) $(addprefix +incdir+,$(4)) $(2) \
	  --top $(3) $(5) > $(6) 2>&1; \
	echo $$? > $(6).exit; \
	echo "$(6): exit $$(cat $(6).exit) after $$(( $$(date +%s) - start )) s"
endef

# $(1) to $(6) as for simulate, $(7) line of a passing run
define simulate_pass
	$(call simulate,$(1),$(2),$(3),$(4),$(5),$(6))
	@if [ "$$(cat $(6).exit)" != 0 ] || ! grep -q "$(7)" $(6); then \
	  tail -25 $(6); echo "$@: FAILED, see $(6)"; exit 1; fi
endef

# $(1) to $(6) as for simulate, $(7) message that the run must stop with
define simulate_catch
	$(call simulate,$(1),$(2),$(3),$(4),$(5),$(6))
	@if [ "$$(cat $(6).exit)" = 0 ] || ! grep -q "$(7)" $(6); then \
	  tail -25 $(6); echo "$@: the fault was not caught, see $(6)"; exit 1; fi
	@grep -h "$(7)" $(6)
endef
