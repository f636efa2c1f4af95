# ==============================================================================
# equiv.mk : equivalence check commands
# ==============================================================================
EQCHECK       ?= eqcheck
EQUIV_THREADS ?= 4
EQUIV_WALL    ?= 600
EQUIV_DESIGN  ?= design.json
EQUIV_HINTS   ?= $(SYNTH_DIR)/hints

# $(1) netlist or .odb, $(2) folder of the run
define run_equivalence
	@python3 tools/eqcheck/equiv.py --design $(EQUIV_DESIGN) --netlist $(1) --work $(2) \
	  --hints $(EQUIV_HINTS) $(addprefix --lib ,$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)) \
	  $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) $(addprefix --constant ,$(EQUIV_CONSTANTS)) \
	  --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL) \
	  --gatesyn $(GATESYN) --laypnr $(LAYPNR) --eqcheck $(EQCHECK)
endef
