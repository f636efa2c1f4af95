# ==============================================================================
# flow.mk : synthesis, floorplan, placement and pictures of pdec
# ==============================================================================
# Run from the project's root. A stage runs again when the content of one of
# its inputs changes, and a new timestamp alone does not start it.

TOP       ?= pdec
BUILD_DIR ?= build/pdec
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC  ?= constraints/pdec_func.sdc

SYNTH_DIR   = $(BUILD_DIR)/synth
NETLIST     = $(SYNTH_DIR)/$(TOP).v
ORFS_WORK   = $(BUILD_DIR)/orfs
RESULTS     = $(ORFS_WORK)/results/asap7/$(TOP)/base
REPORTS     = $(ORFS_WORK)/reports/asap7/$(TOP)/base
STAMPS      = $(BUILD_DIR)/stamps
PICTURE_OUT = $(BUILD_DIR)/pictures

FLOORPLAN_ODB = $(RESULTS)/2_floorplan.odb
GLOBAL_ODB    = $(RESULTS)/3_3_place_gp.odb
LEGAL_ODB     = $(RESULTS)/3_5_place_dp.odb
PLACED_ODB    = $(RESULTS)/3_place.odb
FLOORPLAN_DEF = $(RESULTS)/2_floorplan.odb.def
GLOBAL_DEF    = $(RESULTS)/3_3_place_gp.odb.def
PLACED_DEF    = $(RESULTS)/3_place.odb.def
CTS_ODB       = $(RESULTS)/4_cts.odb
GRT_ODB       = $(RESULTS)/5_1_grt.odb
ROUTE_ODB     = $(RESULTS)/5_route.odb
FINAL_DEF     = $(RESULTS)/6_final.def
FINAL_GDS     = $(RESULTS)/6_final.gds
SIGNED_VARIANT ?= eco
ECO_RESULTS   = $(ORFS_WORK)/results/asap7/$(TOP)/eco
ECO_ODB       = $(ECO_RESULTS)/6_1_fill.odb
SIGNED_DEF    = $(ECO_RESULTS)/6_final.def
SIGNED_GDS    = $(ECO_RESULTS)/6_final.gds
SIGNED_NETLIST = $(ECO_RESULTS)/6_final.v

# ------------------------------------------------------------------------------
# Cell choice
# ------------------------------------------------------------------------------
# The platform's list keeps the smallest cells out. DFFHQx4 has no scan twin,
# and new sequential cells stay in LVT. Synthesis keeps the scan flops out, and
# the layout keeps the plain flops out once they have been swapped.
PLATFORM_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7*
OTHER_VT_SEQUENTIAL = $(foreach vt,R SL,DFF*_ASAP7_75t_$(vt) SDF*_ASAP7_75t_$(vt) \
                        DHL*_ASAP7_75t_$(vt) DLL*_ASAP7_75t_$(vt) ICG*_ASAP7_75t_$(vt))
SYNTH_DONT_USE = $(PLATFORM_DONT_USE) DFFHQx4* SDF* $(OTHER_VT_SEQUENTIAL)

# The delay cells HB1xp67 to HB4xp67 stay barred here with the platform's
# other small cells; flow/post_cts.tcl frees them for the hold repair after the
# tree alone (HOLD_CELLS), so that placement and setup repair never use them as
# buffers. No stage before the ECO takes a new SLVT cell; the ECO's setup
# repair on the extracted layout may. Release 1.0 ended with 10,369 SLVT
# cells, 4,481 of them from synthesis; barred, the repairs also size most of
# synthesis's SLVT cells away and still meet the clock (runs/r19_release.rst).
PNR_DONT_USE = $(PLATFORM_DONT_USE) DFFHQx4* DFFHQN* $(OTHER_VT_SEQUENTIAL) *_ASAP7_75t_SL

ASAP7_DIR    = $(FLOW_HOME)/platforms/asap7
PICTURE_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(ASAP7_DIR)/lef/fakeram_256x64.lef $(ASAP7_DIR)/lef/fakeram7_64x256.lef

include tools/tools.mk

# After its repair, the ECO extracts the routed result and goes on while a pin
# misses its slew or capacitance limit, for at most ECO_ROUNDS rounds in all
# (flow/eco.tcl).
ECO_ROUNDS ?= 6

.PHONY: synthesis floorplan place cts grt route finish gds eco clock-report repair-report handoff views pictures routed-picture ir-estimate check-layout check-vt check-layout-faults FORCE

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# $(STAMPS)/NAME.sum holds a digest of the files and words of a stage, and is
# rewritten only when the digest changes.
define content_stamp
$(STAMPS)/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)
	@{ cat $(2) | md5sum; echo '$(3)' | md5sum; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

FLOOR_SCRIPTS = flow/config.mk flow/set_rc.tcl tools/set_rc_rules.tcl flow/dont_use.tcl flow/pins.tcl \
                flow/scan_swap.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl
PLACE_SCRIPTS = flow/config.mk flow/set_rc.tcl tools/set_rc_rules.tcl flow/dont_use.tcl flow/scan_stitch.tcl
CTS_SCRIPTS   = flow/config.mk flow/set_rc.tcl tools/set_rc_rules.tcl flow/pre_cts.tcl flow/post_cts.tcl \
                $(FUNC_SDC) constraints/pdec_common.sdc
ROUTE_SCRIPTS = flow/config.mk flow/set_rc.tcl tools/set_rc_rules.tcl flow/pre_grt.tcl flow/post_grt.tcl flow/pre_drt.tcl

$(eval $(call content_stamp,synthesis,$(RTL_FILES) tools/synth.tcl $(FUNC_SDC) constraints/pdec_common.sdc,$(SYNTH_DONT_USE) $(SYNTH_CELL_LIBS) $(SYNTH_EFFORT)))
$(eval $(call content_stamp,floorplan,$(NETLIST) $(FUNC_SDC) constraints/pdec_common.sdc $(FLOOR_SCRIPTS),$(PNR_DONT_USE)))
$(eval $(call content_stamp,place,$(FLOORPLAN_ODB) $(PLACE_SCRIPTS),$(PNR_DONT_USE)))
$(eval $(call content_stamp,cts,$(PLACED_ODB) $(CTS_SCRIPTS),$(PNR_DONT_USE) $(PNR_STAGE_WORDS)))
$(eval $(call content_stamp,grt,$(CTS_ODB) $(ROUTE_SCRIPTS),$(PNR_DONT_USE) $(PNR_STAGE_WORDS)))
$(eval $(call content_stamp,route,$(GRT_ODB) $(ROUTE_SCRIPTS),$(PNR_DONT_USE) $(PNR_STAGE_WORDS)))
$(eval $(call content_stamp,finish,$(ROUTE_ODB) $(ROUTE_SCRIPTS),$(PNR_STAGE_WORDS)))
$(eval $(call content_stamp,eco,$(FINAL_DEF) flow/eco.tcl flow/pin_corners.tcl flow/nearest_edge.tcl flow/config.mk tools/set_rc_rules.tcl tools/eco_settings.tcl,$(PNR_DONT_USE) $(PNR_HOLD_ARGS) $(PNR_ECO_ARGS) $(ECO_ROUNDS)))
$(eval $(call content_stamp,pictures,$(PLACED_DEF) flow/pictures.tcl flow/congestion_map.py,))

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
synthesis: $(NETLIST)

$(NETLIST): $(STAMPS)/synthesis.sum
	@mkdir -p $(SYNTH_DIR)
	$(run_synthesis)

# ------------------------------------------------------------------------------
# Floorplan: pins, scan swap, memories, taps and supply grid
# ------------------------------------------------------------------------------
floorplan: $(FLOORPLAN_DEF)

$(FLOORPLAN_ODB): $(STAMPS)/floorplan.sum
	@mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

# ------------------------------------------------------------------------------
# Placement: timing-driven global placement with the scan chains stitched, the
# stock repair of slew and load, legal placement and timing repair
# ------------------------------------------------------------------------------
# 3_place.odb is the repaired placement, from which the clock tree step starts.
PLACE_REPORTS = $(foreach stage,3_3_place_gp 3_5_place_dp 3_place,$(REPORTS)/$(stage)_setup_slow.rpt)

place: $(GLOBAL_DEF) $(PLACED_DEF) $(PLACE_REPORTS)

$(GLOBAL_ODB) $(LEGAL_ODB) $(PLACED_ODB) &: $(STAMPS)/place.sum
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	        do-3_4_place_resized do-3_5_place_dp do-3_place.sdc do-3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $(PLACED_ODB)

$(RESULTS)/%.odb.def: $(RESULTS)/%.odb
	$(ORFS) $(notdir $@)

$(REPORTS)/%_setup_slow.rpt: $(RESULTS)/%.odb flow/report_placed.tcl
	REPORT_STAGE=$* $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_placed.tcl RUN_LOG_NAME_STEM=$*_report

# ------------------------------------------------------------------------------
# Clock tree: memories off the tree, the tree, memories hung back on it, the
# clock routing rule, port budgets from the tree and the timing repair
# ------------------------------------------------------------------------------
cts: $(CTS_ODB)

$(CTS_ODB): $(STAMPS)/cts.sum
	$(ORFS) do-4_1_cts do-4_cts

# ------------------------------------------------------------------------------
# Global route with timing repair and antenna repair
# ------------------------------------------------------------------------------
grt: $(GRT_ODB)

$(GRT_ODB): $(STAMPS)/grt.sum
	$(ORFS) do-5_1_grt

# ------------------------------------------------------------------------------
# Detailed route with antenna repair, and filler cells
# ------------------------------------------------------------------------------
route: $(ROUTE_ODB)

$(ROUTE_ODB): $(STAMPS)/route.sum
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ------------------------------------------------------------------------------
# Final database, DEF, netlist and parasitics, and the GDS
# ------------------------------------------------------------------------------
finish: $(FINAL_DEF)

$(FINAL_DEF): $(STAMPS)/finish.sum
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

gds: $(FINAL_GDS)

$(FINAL_GDS): $(FINAL_DEF)
	$(ORFS) do-gds

# ------------------------------------------------------------------------------
# Timing ECO on the final database, then its final report and GDS
# ------------------------------------------------------------------------------
eco: $(SIGNED_GDS)

$(ECO_ODB): $(STAMPS)/eco.sum
	ECO_RESULTS_DIR=$(abspath $(ECO_RESULTS)) ECO_ROUNDS=$(ECO_ROUNDS) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco

$(SIGNED_DEF): $(ECO_ODB)
	$(ORFS) FLOW_VARIANT=eco do-6_report

$(SIGNED_GDS): $(SIGNED_DEF)
	$(ORFS) FLOW_VARIANT=eco do-gds

# ------------------------------------------------------------------------------
# Picture of the routed layout
# ------------------------------------------------------------------------------
routed-picture: $(SIGNED_DEF) flow/routed_picture.tcl
	@mkdir -p $(PICTURE_OUT)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SIGNED_DEF) PICTURE_DIR=$(PICTURE_OUT) \
	PICTURE_LEFS="$(PICTURE_LEFS)" $(OPENROAD_VIEW) -exit -no_splash flow/routed_picture.tcl \
	  > $(PICTURE_OUT)/routed_picture.log 2>&1 || { tail -20 $(PICTURE_OUT)/routed_picture.log; exit 1; }
	@test -s $(PICTURE_OUT)/routed.png || { echo "routed-picture: no image written"; exit 1; }
	$(call small_picture,$(PICTURE_OUT)/routed.png,$(PICTURE_OUT)/routed_small.png)

# ------------------------------------------------------------------------------
# Pictures: placed layout and global-route congestion
# ------------------------------------------------------------------------------
pictures: $(PICTURE_OUT)/placed.png

$(PICTURE_OUT)/placed.png: $(STAMPS)/pictures.sum
	@mkdir -p $(PICTURE_OUT)
	$(call run_pictures,$(PLACED_DEF),$(PICTURE_OUT))
	$(call small_picture,$(PICTURE_OUT)/placed.png,$(PICTURE_OUT)/placed_small.png)

# A copy 1,600 pixels wide in 64 colours, a few hundred kB, for the README
define small_picture
	convert $(1) -resize 1600x -colors 64 $(2)
endef

# ------------------------------------------------------------------------------
# Static drop of the placed design, memories at the plan's power
# ------------------------------------------------------------------------------
ir-estimate: $(PLACED_ODB) flow/ir_estimate.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ir_estimate.tcl RUN_LOG_NAME_STEM=3_place_ir
	@grep -h "Percentage drop" $(ORFS_WORK)/logs/asap7/$(TOP)/base/3_place_ir.log

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------
# On the placed layout the pins' distance from the die corners is counted, not
# judged: the ECO moves the pins that global placement slid into a corner
# (flow/pin_corners.tcl), and 'make own-checks' judges it on the final layout.
# The clk chains take equal shares of the clk flops (doc/plan.rst, section 7.2).
SCAN_CHAIN_SPREAD ?= 1
CHECK_LAYOUT       = python3 scripts/check_layout.py --config flow/config.mk --floorplan $(FLOORPLAN_DEF) \
                       --lef $(PICTURE_LEFS) --pending signoff/pending --chain-spread $(SCAN_CHAIN_SPREAD)

check-layout: $(NETLIST) $(FLOORPLAN_DEF) $(PLACED_DEF)
	$(CHECK_LAYOUT) --netlist $(NETLIST) --placed $(PLACED_DEF) --pin-corners-after-eco

check-vt: $(NETLIST) $(PLACED_DEF)
	python3 scripts/check_vt.py --max-share 25 $(NETLIST)
	python3 scripts/check_vt.py --max-share 25 $(PLACED_DEF)

# Planted faults in copies of the placed DEF: two links of chain 3 swapped,
# and 26% of the logic cells made SLVT. Each check must fail on its copy.
FAULT_WORK = build/faults

check-layout-faults: $(NETLIST) $(FLOORPLAN_DEF) $(PLACED_DEF)
	@mkdir -p $(FAULT_WORK)
	cp $(PLACED_DEF) $(FAULT_WORK)/scan_link.def
	python3 tests/faults/damage_def.py $(FAULT_WORK)/scan_link.def --swap-link 3:600
	@if $(CHECK_LAYOUT) --netlist $(NETLIST) --placed $(FAULT_WORK)/scan_link.def --pin-corners-after-eco \
	    > $(FAULT_WORK)/scan_link.log; then echo "$@: check_layout passed a broken chain"; exit 1; fi
	@grep -A2 "^check_layout: scan: FAIL" $(FAULT_WORK)/scan_link.log || \
	    { echo "$@: check_layout failed, but not at the scan chains"; cat $(FAULT_WORK)/scan_link.log; exit 1; }
	cp $(PLACED_DEF) $(FAULT_WORK)/slvt_share.def
	python3 tests/faults/damage_def.py $(FAULT_WORK)/slvt_share.def --slvt-share 26
	@if python3 scripts/check_vt.py --max-share 25 $(FAULT_WORK)/slvt_share.def > $(FAULT_WORK)/slvt_share.log; then \
	    echo "$@: check_vt passed 26% SLVT"; exit 1; fi
	@grep "^check_vt: FAIL: SLVT" $(FAULT_WORK)/slvt_share.log || \
	    { echo "$@: check_vt failed for another reason"; cat $(FAULT_WORK)/slvt_share.log; exit 1; }
	rm -f $(FAULT_WORK)/scan_link.def $(FAULT_WORK)/slvt_share.def

# ------------------------------------------------------------------------------
# Cells by step and the global-route estimate against the extracted layout
# ------------------------------------------------------------------------------
# The cells that each saved stage adds, removes and resizes, by kind, and the
# worst setup ends on the global routes and on the extracted base layout, each
# with its slack in the other (ESTIMATE_ENDS of each).
REPAIR_OUT     = $(BUILD_DIR)/repairs
REPAIR_STAGES  = base/2_floorplan base/3_3_place_gp base/3_4_place_resized base/3_place \
                 base/4_cts base/5_1_grt eco/6_final
ESTIMATE_ENDS ?= 100

repair-report: $(REPAIR_OUT)/cells_by_step.tsv $(REPAIR_OUT)/estimate_table.tsv
	@column -t $(REPAIR_OUT)/cells_by_step.tsv
	@python3 scripts/estimate_errors.py $(REPAIR_OUT)/estimate_table.tsv

$(REPAIR_OUT)/cells_by_step.tsv: $(SIGNED_DEF) scripts/instances.tcl scripts/cells_by_step.py
	@mkdir -p $(REPAIR_OUT)
	@rm -f $(REPAIR_OUT)/instances_*.tsv
	@for stage in $(REPAIR_STAGES); do \
	  name=$$(echo $$stage | tr / _); \
	  INSTANCES_ODB=$(abspath $(ORFS_WORK))/results/asap7/$(TOP)/$$stage.odb INSTANCES_STAGE=$$name \
	  INSTANCES_OUT=$(abspath $(REPAIR_OUT))/instances_$$name.tsv \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/instances.tcl RUN_LOG_NAME_STEM=instances_$$name > /dev/null \
	    || { echo "repair-report: no instance list of $$stage"; exit 1; }; \
	done
	cat $(foreach stage,$(REPAIR_STAGES),$(REPAIR_OUT)/instances_$(subst /,_,$(stage)).tsv) > $(REPAIR_OUT)/instances.tsv
	python3 scripts/cells_by_step.py $(REPAIR_OUT)/instances.tsv > $@

$(REPAIR_OUT)/estimate_table.tsv: $(SIGNED_DEF) scripts/estimate_table.tcl
	@mkdir -p $(REPAIR_OUT)
	ESTIMATE_ENDS=$(ESTIMATE_ENDS) ESTIMATE_OUT=$(abspath $@) \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/estimate_table.tcl RUN_LOG_NAME_STEM=estimate_table \
	  > $(REPAIR_OUT)/estimate_table.log 2>&1 || { tail -20 $(REPAIR_OUT)/estimate_table.log; exit 1; }

# ------------------------------------------------------------------------------
# Skew and insertion delay at a stage
# ------------------------------------------------------------------------------
CLOCK_STAGE   ?= 4_cts
CLOCK_VARIANT ?= base
CLOCK_RESULTS  = $(ORFS_WORK)/results/asap7/$(TOP)/$(CLOCK_VARIANT)
CLOCK_REPORTS  = $(ORFS_WORK)/reports/asap7/$(TOP)/$(CLOCK_VARIANT)

clock-report: $(CLOCK_RESULTS)/$(CLOCK_STAGE).odb flow/report_clock.tcl
	REPORT_STAGE=$(CLOCK_STAGE) $(ORFS) FLOW_VARIANT=$(CLOCK_VARIANT) \
	    run RUN_SCRIPT=$(CURDIR)/flow/report_clock.tcl RUN_LOG_NAME_STEM=$(CLOCK_STAGE)_clock
	@cat $(CLOCK_REPORTS)/$(CLOCK_STAGE)_clock.txt

# ------------------------------------------------------------------------------
# Hand-off views: GDS, abstract, timing models at SS and FF, netlist,
# parasitics, constraints that stand alone, pin order and memory power
# ------------------------------------------------------------------------------
# Each view starts with a header that names its generator and the final
# layout, by the DEF's path and MD5 (LAYOUT_NAME), and holds no date, so that
# the same layout gives the same files. views/ holds the committed copies of
# the released views ('make views' copies them there), which the sign-off run
# compares with the build ([[rebuilt]] of signoff/pdec.toml). GDS, netlist and
# parasitics stay in the build.
HANDOFF        = $(BUILD_DIR)/handoff
VIEWS_WORK     = $(BUILD_DIR)/views
VIEW_CORNERS   = slow fast
VIEW_MODES     = func shift
HANDOFF_SDCS   = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/pdec_$(mode)_$(corner).sdc))
RELEASED_VIEWS = pdec.lef pdec_slow.lib pdec_fast.lib pdec_pins.csv pdec_sram_power.csv $(notdir $(HANDOFF_SDCS))
LAYOUT_NAME    = $(SIGNED_DEF) $$(md5sum < $(SIGNED_DEF) | cut -c1-32)

handoff: $(addprefix $(HANDOFF)/,$(RELEASED_VIEWS)) $(SIGNED_GDS)
	cp $(SIGNED_GDS) $(SIGNED_NETLIST) $(ECO_RESULTS)/6_final.spef $(HANDOFF)/
	rm -f $(addprefix $(HANDOFF)/,pdec_func.sdc pdec_shift.sdc pdec_common.sdc)
	@ls -l $(HANDOFF)

views: handoff
	@mkdir -p views
	cp $(addprefix $(HANDOFF)/,$(RELEASED_VIEWS)) views/

# Timing model of a corner; the slow session writes the abstract and pin order too
$(HANDOFF)/pdec_%.lib: $(SIGNED_DEF) flow/write_views.tcl flow/nearest_edge.tcl $(FUNC_SDC) constraints/pdec_common.sdc
	@mkdir -p $(HANDOFF)
	VIEW_CORNER=$* VIEW_DIR=$(abspath $(HANDOFF)) VIEW_LAYOUT="$(LAYOUT_NAME)" $(ORFS) FLOW_VARIANT=$(SIGNED_VARIANT) CORNERS=$* \
	    run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl RUN_LOG_NAME_STEM=6_views_$*

$(HANDOFF)/pdec.lef $(HANDOFF)/pdec_pins.csv: $(HANDOFF)/pdec_slow.lib
	@test -s $@ || { echo "handoff: $@ was not written"; exit 1; }

# Constraints of a mode at a corner that stand alone, and the port slacks under
# the flow's own, which check-sdc compares with those under the written file
$(HANDOFF)/pdec_%.sdc: $(SIGNED_DEF) scripts/handoff_sdc.tcl scripts/port_slacks.tcl \
                       $(FUNC_SDC) constraints/pdec_shift.sdc constraints/pdec_common.sdc
	@mkdir -p $(HANDOFF) $(VIEWS_WORK)
	$(call run_handoff_sdc,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),$@,$(VIEWS_WORK)/flow_$*.csv,$(VIEWS_WORK)/handoff_sdc_$*.log,$(LAYOUT_NAME))

# Memory power figures of the sign-off run, for each memory of the final netlist
$(HANDOFF)/pdec_sram_power.csv: $(SIGNED_DEF) scripts/sram_power.py signoff/pdec.limits.toml flow/ir_estimate.tcl
	@mkdir -p $(HANDOFF)
	python3 scripts/sram_power.py --limits signoff/pdec.limits.toml --estimate flow/ir_estimate.tcl \
	    --netlist $(SIGNED_NETLIST) --layout "$(LAYOUT_NAME)" --out $@
