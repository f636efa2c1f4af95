# ==============================================================================
# units.mk : cells by unit of the synthesized and placed design
# ==============================================================================

UNIT_DEF     ?= $(SIGNED_DEF)
UNIT_NETLIST ?= $(NETLIST)
UNIT_TABLE    = build/unit_cells.rst

.PHONY: unit-cells

# Reads the built files and remakes none of them, so a missing one fails
unit-cells:
	@mkdir -p $(dir $(UNIT_TABLE))
	python3 scripts/unit_cells.py --def $(UNIT_DEF) --netlist $(UNIT_NETLIST) \
	  --lef $(PICTURE_LEFS) --out $(UNIT_TABLE)
