# ==============================================================================
# tools.mk : synthesis and place-and-route commands
# ==============================================================================
# mk/flow.mk names only the steps; the commands of the tools stand here.

GATESYN       ?= gatesyn
LAYPNR        ?= /usr/local/bin/laypnr
OPENROAD_VIEW ?= openroad
STA           ?= sta

SYNTH_THREADS ?= 4
PNR_THREADS   ?= 4

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# Slow corner, every Vt flavour, cells before the memories.
ASAP7_LIB_DIR    = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VTS        = LVT RVT SLVT
SYNTH_CELL_LIBS  = $(foreach vt,$(SYNTH_VTS),$(addprefix $(ASAP7_LIB_DIR)/asap7sc7p5t_, \
                     AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                     OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib \
                     SIMPLE_$(vt)_SS_nldm_211120.lib.gz))
SYNTH_MACRO_LIBS = $(ASAP7_LIB_DIR)/fakeram_256x64.lib $(ASAP7_LIB_DIR)/fakeram7_64x256.lib
SYNTH_EFFORT    ?= medium

define run_synthesis
	@SYNTH_OUT_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_TOP=$(TOP) \
	SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_CELL_LIBS="$(SYNTH_CELL_LIBS)" SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	$(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040\|FLOW-042\|FLOW-046" $(SYNTH_DIR)/synth.log || true
endef

# ------------------------------------------------------------------------------
# Place and route
# ------------------------------------------------------------------------------
# Tree options of laypnr's own. Leaves aim at 56 ps, 4/5 of a register clock
# slew of 70 ps at the slow corner (under sign-off's 60 ps at the typical
# one); without -max_slew the builder aimed at the libraries' 37.5 ps. Skew is
# bounded at 60 ps with the routing reserve; at 40 ps the builder padded the
# branches. The tree takes only LVT buffers of x6f to x24: the small RVT
# buffers that the builder picked drove long wires at 55 to 65 ps a level, and
# RVT cost 60 ps of latency against LVT. Release 1.0's options built 2,365
# buffers, these about 1,000 (runs/r19_release.rst). The builder sets no
# rule, since post_cts.tcl rules the trunk nets.
PNR_CTS_ARGS    = -sink_clustering_enable -repair_clock_nets -max_skew 60 -max_slew 60 -max_sink_slew 70 -apply_ndr none \
                  -buf_list {BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# Hold repairs pad only the ends that miss the margin. By default laypnr also
# keeps slack in hand at ends that meet it, which put 2,408 cells on the ECO
# for 8 failing ends.
PNR_HOLD_ARGS   = -hold_missed_only
PNR_STAGE_WORDS = $(PNR_CTS_ARGS) $(PNR_HOLD_ARGS)
PNR_RC_FILE     = $(CURDIR)/tools/set_rc_rules.tcl

# The ECO's setup repair may rebuild failing cones (-remap) and prices area
# low (tools/eco_settings.tcl).
PNR_ECO_ARGS    = -remap
PNR_ECO_TCL     = $(CURDIR)/tools/eco_settings.tcl

# The stock ORFS Makefile with the router in place of OpenROAD. Each stage is
# run by its do- target; mk/flow.mk decides when a stage is due.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(ORFS_WORK)) \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(PNR_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) \
	DONT_USE_CELLS="$(PNR_DONT_USE)" \
	CTS_ARGS="$(PNR_CTS_ARGS)" \
	HOLD_REPAIR_ARGS="$(PNR_HOLD_ARGS)" \
	ECO_SETUP_ARGS="$(PNR_ECO_ARGS)" \
	ECO_SETTINGS_TCL=$(PNR_ECO_TCL) \
	LAYER_PARASITICS_FILE=$(PNR_RC_FILE)

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------
# laypnr draws no picture, so OpenROAD renders the DEF off screen and routes it
# globally, and KLayout draws the overflow of that route.
KLAYOUT ?= klayout

define run_pictures
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_DIR=$(2) \
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_THREADS=$(PNR_THREADS) \
	$(OPENROAD_VIEW) -exit -no_splash flow/pictures.tcl > $(2)/pictures.log 2>&1 \
	  || { tail -20 $(2)/pictures.log; exit 1; }
	$(KLAYOUT) -zz -r flow/congestion_map.py -rd def_file=$(1) -rd report=$(2)/congestion.rpt \
	  -rd lefs="$(PICTURE_LEFS)" -rd out=$(2)/congestion.png > $(2)/congestion_map.log 2>&1 \
	  || { tail -20 $(2)/congestion_map.log; exit 1; }
	@test -s $(2)/placed.png && test -s $(2)/congestion.png \
	  || { echo "pictures: an image was not written"; exit 1; }
	@grep -h "overflowing\|nets_across" $(2)/congestion_map.log $(2)/center_line.txt
	@grep -h "^Total " $(2)/pictures.log
endef

# ------------------------------------------------------------------------------
# Timing of the hand-off views
# ------------------------------------------------------------------------------
# OpenSTA, the timer of the sign-off command's OpenROAD, writes the hand-off
# constraints and times the views against the layout, in one session for each
# mode, corner and design. Each session reads the Liberty of one corner, cells
# of every Vt flavour and the memories, as the flow's corners do.
STA_CELL_LIBS = $(foreach vt,$(SYNTH_VTS),$(addprefix $(ASAP7_LIB_DIR)/asap7sc7p5t_, \
                  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                  OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
                  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
STA_LIBS_slow = $(call STA_CELL_LIBS,SS) $(SYNTH_MACRO_LIBS)
STA_LIBS_fast = $(call STA_CELL_LIBS,FF) $(SYNTH_MACRO_LIBS)

# Hand-off constraints of a mode at a corner, and the port slacks under the
# flow's own: $(1) mode, $(2) corner, $(3) constraints, $(4) slack table,
# $(5) log, $(6) the line that names the layout.
define run_handoff_sdc
	@echo "sta: scripts/handoff_sdc.tcl, $(1) at $(2): $(3), $(4)"
	@SDC_MODE=$(1) SDC_CORNER=$(2) SDC_LIBS="$(STA_LIBS_$(2))" SDC_NETLIST=$(SIGNED_NETLIST) \
	SDC_SPEF=$(ECO_RESULTS)/6_final.spef SDC_LAYOUT="$(6)" SDC_OUT=$(3) SDC_SLACKS=$(4) \
	$(STA) -no_init -no_splash -exit scripts/handoff_sdc.tcl > $(5) 2>&1 || { tail -20 $(5); exit 1; }
endef

# Port slacks of one design at one corner: $(1) netlist, $(2) its top,
# $(3) parasitics or nothing, $(4) timing model or nothing, $(5) corner,
# $(6) constraints, $(7) further constraints or nothing, $(8) slack table,
# $(9) log.
define run_port_slacks
	@echo "sta: scripts/port_slacks.tcl, $(1) at $(5) under $(6) $(7): $(8)"
	@SLACK_LIBS="$(STA_LIBS_$(5))" SLACK_MODEL="$(4)" SLACK_NETLIST=$(1) SLACK_TOP=$(2) \
	SLACK_SPEF="$(3)" SLACK_SDC=$(6) SLACK_EXTRA="$(7)" SLACK_OUT=$(8) \
	$(STA) -no_init -no_splash -exit scripts/port_slacks.tcl > $(9) 2>&1 || { tail -20 $(9); exit 1; }
endef

# Port slacks of the final layout in laypnr's own timer, at one corner:
# $(1) corner, $(2) constraints, $(3) further constraints, $(4) slack table.
define run_router_port_slacks
	@echo "laypnr: scripts/router_port_slacks.tcl at $(1) under $(2) $(3): $(4)"
	@PORT_SLACKS_TCL=$(CURDIR)/scripts/port_slacks.tcl SLACK_SDC=$(abspath $(2)) \
	SLACK_EXTRA="$(abspath $(3))" SLACK_OUT=$(abspath $(4)) \
	$(ORFS) FLOW_VARIANT=$(SIGNED_VARIANT) CORNERS=$(1) run RUN_SCRIPT=$(CURDIR)/scripts/router_port_slacks.tcl \
	    RUN_LOG_NAME_STEM=6_router_port_slacks_$(1) > $(4:.csv=.log) 2>&1 || { tail -20 $(4:.csv=.log); exit 1; }
endef
