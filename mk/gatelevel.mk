# ==============================================================================
# gatelevel.mk : scan flush, reset check and bench on gate netlists
# ==============================================================================
# GL_NETLIST names the netlist of every run. Unset, the flush takes the placed
# design written out of its database and the other runs take the synthesized
# netlist. Inputs of the layout flow are read and never remade from here, so
# a missing one fails the run.

GL_BUILD       ?= build/gl
GL_ODB         ?= $(PLACED_ODB)
GL_BENCH_TESTS ?= size reset_core
GL_BENCH_TB    ?= tb/pdec_tb.sv
GL_XCHECK_TB   ?= tb/gl/x_check_tb.sv
GL_RTL_FILES   ?= $(RTL_FILES)

ifdef GL_NETLIST
GL_SCAN_NETLIST = $(GL_NETLIST)
GL_SIM_NETLIST  = $(GL_NETLIST)
else
GL_SCAN_NETLIST = $(GL_BUILD)/placed.v
GL_SIM_NETLIST  = $(NETLIST)
endif

include tools/sim.mk

.PHONY: gl-placed-netlist scan-flush scan-flush-mutant x-check x-check-mutant gl-bench

# ------------------------------------------------------------------------------
# Cell and memory models
# ------------------------------------------------------------------------------
# The kit has models of its RVT cells only. The LVT and SLVT cells are thin
# modules over them, written into the build folder.
GL_KIT_DIR    = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GL_KIT_MODELS = $(addprefix $(GL_KIT_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v \
                  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
                  asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
GL_CELLS      = $(GL_KIT_MODELS) $(GL_BUILD)/vt_cells.v
GL_MACROS     = tb/macros/fakeram7_64x256.sv tb/macros/fakeram_256x64.sv

$(GL_BUILD)/vt_cells.v: tb/gl/vt_cells.py
	@mkdir -p $(@D)
	python3 tb/gl/vt_cells.py --models $(GL_KIT_MODELS) --out $@

# ------------------------------------------------------------------------------
# Netlist of the placed design
# ------------------------------------------------------------------------------
# Written again on every call. The database is no prerequisite, so that make
# never starts the placement for it.
gl-placed-netlist:
	$(call write_db_netlist,$(GL_ODB),$(GL_BUILD)/placed.v)

# ------------------------------------------------------------------------------
# Scan flush
# ------------------------------------------------------------------------------
# Chains 0 to 14 shift on clk and chain 15 on hclk.
GL_FLUSH        = $(GL_BUILD)/flush
GL_CHAIN_CLOCKS = --clock clk=0-14 --clock hclk=15
GL_MUTANT_LINK ?= 3:600

scan-flush: $(if $(GL_NETLIST),,gl-placed-netlist) $(GL_BUILD)/vt_cells.v
	@mkdir -p $(GL_FLUSH)
	@rm -f $(GL_FLUSH)/scan_chains.svh
	python3 scripts/scan_chains.py $(GL_SCAN_NETLIST) $(GL_CHAIN_CLOCKS) \
	  --include $(GL_FLUSH)/scan_chains.svh --report $(GL_FLUSH)/scan_chains.rpt
	@cat $(GL_FLUSH)/scan_chains.rpt
	$(call simulate_pass,$(GL_CELLS),$(GL_MACROS) $(GL_SCAN_NETLIST) tb/gl/scan_flush_tb.sv,scan_flush_tb,$(GL_FLUSH),,$(GL_FLUSH)/scan_flush.log,scan flush: all 16 chains passed)

# Two neighbouring links of one chain swapped. The chain table comes from the
# intact netlist, and both the tracer and the flush must reject the copy.
scan-flush-mutant: scan-flush
	python3 tb/gl/mutate.py $(GL_SCAN_NETLIST) $(GL_FLUSH)/mutant.v --swap-link $(GL_MUTANT_LINK)
	@if python3 scripts/scan_chains.py $(GL_FLUSH)/mutant.v $(GL_CHAIN_CLOCKS) \
	  --report $(GL_FLUSH)/mutant_chains.rpt 2> $(GL_FLUSH)/mutant_chains.err; then \
	  echo "$@: the tracer passed a broken chain"; exit 1; fi
	@cat $(GL_FLUSH)/mutant_chains.err
	$(call simulate_catch,$(GL_CELLS),$(GL_MACROS) $(GL_FLUSH)/mutant.v tb/gl/scan_flush_tb.sv,scan_flush_tb,$(GL_FLUSH),,$(GL_FLUSH)/mutant_flush.log,scan flush: chain $(firstword $(subst :, ,$(GL_MUTANT_LINK))) FAILED)

# ------------------------------------------------------------------------------
# Control outputs known after reset, RTL and netlist
# ------------------------------------------------------------------------------
GL_XCHECK = $(GL_BUILD)/x_check

x-check: $(GL_BUILD)/vt_cells.v
	$(call simulate_pass,$(GL_CELLS),$(GL_MACROS) $(GL_RTL_FILES) $(GL_XCHECK_TB),x_check_tb,,,$(GL_XCHECK)/rtl.log,x check: passed)
	$(call simulate_pass,$(GL_CELLS),$(GL_MACROS) $(GL_SIM_NETLIST) $(GL_XCHECK_TB),x_check_tb,,,$(GL_XCHECK)/netlist.log,x check: passed)
	@grep "report only" $(GL_XCHECK)/rtl.log $(GL_XCHECK)/netlist.log

# The register behind res_last keeps its own value, so no reset reaches it
x-check-mutant: $(GL_BUILD)/vt_cells.v
	@test -f $(GL_SIM_NETLIST) || { echo "$@: no netlist $(GL_SIM_NETLIST)"; exit 1; }
	@mkdir -p $(GL_XCHECK)
	python3 tb/gl/mutate.py $(GL_SIM_NETLIST) $(GL_XCHECK)/mutant.v --hold-output res_last
	$(call simulate_catch,$(GL_CELLS),$(GL_MACROS) $(GL_XCHECK)/mutant.v tb/gl/x_check_tb.sv,x_check_tb,,,$(GL_XCHECK)/mutant.log,x check: res_last is x)

# ------------------------------------------------------------------------------
# Bench on the netlist
# ------------------------------------------------------------------------------
# One run at a time, so that the thread count holds.
.NOTPARALLEL: gl-bench

gl-bench: $(addprefix gl-bench-,$(GL_BENCH_TESTS))

gl-bench-%: $(GL_BUILD)/vt_cells.v
	$(call simulate_pass,$(GL_CELLS),$(GL_MACROS) $(GL_SIM_NETLIST) $(GL_BENCH_TB),pdec_tb,,+test=$*,$(GL_BUILD)/bench/$*.log,BENCH PASS)
