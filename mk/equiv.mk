# ==============================================================================
# equiv.mk : equivalence of the RTL and a gate netlist of pdec
# ==============================================================================
# EQUIV_NETLIST picks the netlist: placed (the default), synth or a Verilog file.

EQUIV_NETLIST ?= placed
EQUIV_ODB     ?= $(PLACED_ODB)

ifeq ($(EQUIV_NETLIST),placed)
EQUIV_SOURCE = $(EQUIV_ODB)
else ifeq ($(EQUIV_NETLIST),synth)
EQUIV_SOURCE = $(NETLIST)
else
EQUIV_SOURCE = $(EQUIV_NETLIST)
endif
EQUIV_DIR = $(BUILD_DIR)/equiv/$(basename $(notdir $(EQUIV_NETLIST)))

# Scan shift is held off. scan_out is tied low in the RTL and driven by the
# chains once they are stitched, so it is left out of both sides.
EQUIV_REMOVED_PORTS = scan_out
EQUIV_CONSTANTS     = scan_en=0

# The commands of the check stand with the tools
include $(wildcard tools/*/equiv.mk)

.PHONY: equiv

equiv: $(NETLIST) $(EQUIV_SOURCE)
	$(if $(value run_equivalence),,$(error equiv: no equivalence commands under tools/))
	$(call run_equivalence,$(EQUIV_SOURCE),$(EQUIV_DIR))
