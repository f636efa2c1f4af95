# ==============================================================================
# feco.mk : functional ECO of release 1.2 on the layout of release 1.1
# ==============================================================================
# The patches of eco/ are applied to a copy of the sources in build/feco/src,
# whose design.json names the copy. The patched RTL is synthesized with the
# synthesis script of the base, its changed register cones are found and
# carried into the final database of the base, and the flow's final report
# and GDS steps run on the result in the variant feco.

FECO_DIR       = build/feco
FECO_SRC       = $(FECO_DIR)/src
FECO_DESIGN    = $(FECO_SRC)/design.json
FECO_PATCHES   = eco/rtl.patch eco/bench.patch eco/x_check.patch
FECO_RTL       = $(addprefix $(FECO_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
FECO_NETLIST   = $(FECO_DIR)/synth/$(TOP).v
FECO_WORK      = $(FECO_DIR)/work
FECO_EDITS     = $(FECO_WORK)/edits.tsv
FECO_CHANGES   = $(FECO_WORK)/changes.txt
FECO_RESULTS   = $(ORFS_WORK)/results/asap7/$(TOP)/feco
FECO_REPORTS   = $(ORFS_WORK)/reports/asap7/$(TOP)/feco
FECO_ODB       = $(FECO_RESULTS)/6_1_fill.odb
FECO_DEF       = $(FECO_RESULTS)/6_final.def
FECO_GDS       = $(FECO_RESULTS)/6_final.gds
FECO_FINAL_V   = $(FECO_RESULTS)/6_final.v
YOSYS         ?= yosys

FECO_LEFS      = $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(ASAP7_DIR)/lef/fakeram_256x64.lef $(ASAP7_DIR)/lef/fakeram7_64x256.lef

.PHONY: feco-src feco-synthesis feco-edits feco feco-gds

# ------------------------------------------------------------------------------
# Patched copy of the sources
# ------------------------------------------------------------------------------
# design.json of the copy names the copy's RTL, bench and test data.
feco-src: $(FECO_DESIGN)

$(FECO_DESIGN): $(FECO_PATCHES) design.json $(wildcard rtl/*.sv) $(wildcard tb/*.sv) FORCE
	@rm -rf $(FECO_SRC).new
	@mkdir -p $(FECO_SRC).new
	@cp -r rtl tb tests $(FECO_SRC).new/
	@for patch in $(FECO_PATCHES); do \
	  patch -p1 -s -d $(FECO_SRC).new < $$patch || { echo "feco: $$patch does not apply"; exit 1; }; \
	done
	@python3 -c 'import json, sys; d = json.load(open("design.json")); p = sys.argv[1] + "/"; \
	  d["files"] = [p + f for f in d["files"]]; b = d["bench"]; \
	  b["files"] = [p + f for f in b["files"]]; b["data"] = [p + f for f in b["data"]]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $(FECO_SRC) $(FECO_SRC).new/design.json
	@if [ -d $(FECO_SRC) ] && diff -rq $(FECO_SRC) $(FECO_SRC).new > /dev/null; then rm -rf $(FECO_SRC).new; \
	  else rm -rf $(FECO_SRC); mv $(FECO_SRC).new $(FECO_SRC); echo "feco: patched copy written to $(FECO_SRC)"; fi

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL, with the base's script and settings
# ------------------------------------------------------------------------------
feco-synthesis: $(FECO_DESIGN)
	$(MAKE) --no-print-directory synthesis BUILD_DIR=$(FECO_DIR) RTL_FILES="$(FECO_RTL)"

# ------------------------------------------------------------------------------
# Changed registers and the edits of the layout
# ------------------------------------------------------------------------------
# Yosys elaborates both RTL versions without optimisation, and the registers
# whose logic is built otherwise are listed. The edits then carry their cones
# from the patched netlist into the final netlist of the base.
$(FECO_WORK)/%.json: FORCE
	@mkdir -p $(FECO_WORK)
	$(YOSYS) -q -l $(FECO_WORK)/elaborate_$*.log -p "read_slang -top $(TOP) scripts/eco_cells.sv \
	  tb/macros/fakeram_256x64.sv tb/macros/fakeram7_64x256.sv $(if $(filter new,$*),$(FECO_RTL),$(RTL_FILES)); \
	  hierarchy -top $(TOP); blackbox fakeram_256x64 fakeram7_64x256; proc; flatten; opt_clean; write_json $@" \
	  > /dev/null || { tail -20 $(FECO_WORK)/elaborate_$*.log; exit 1; }

$(FECO_WORK)/new.json: $(FECO_DESIGN)

$(FECO_CHANGES): $(FECO_WORK)/old.json $(FECO_WORK)/new.json feco-synthesis scripts/eco_changes.py
	python3 scripts/eco_changes.py --old $(FECO_WORK)/old.json --new $(FECO_WORK)/new.json \
	  --netlist $(FECO_NETLIST) --out $@

feco-edits: $(FECO_EDITS)

$(FECO_EDITS): $(FECO_CHANGES) $(NETLIST) feco-synthesis $(SIGNED_NETLIST) scripts/eco_cones.py
	python3 scripts/eco_cones.py --old $(NETLIST) --new $(FECO_NETLIST) --layout $(SIGNED_NETLIST) \
	  --lef $(FECO_LEFS) --liberty $(SYNTH_CELL_LIBS) --changed $(FECO_CHANGES) --edits $@ \
	  | tee $(FECO_WORK)/edits.log

# ------------------------------------------------------------------------------
# The ECO stage, then the final report and GDS of its variant
# ------------------------------------------------------------------------------
$(eval $(call content_stamp,feco,$(SIGNED_DEF) $(FECO_EDITS) flow/feco.tcl flow/config.mk tools/set_rc_rules.tcl,$(PNR_DONT_USE) $(PNR_HOLD_ARGS)))

feco: $(FECO_DEF)

$(FECO_ODB): $(STAMPS)/feco.sum
	FECO_RESULTS_DIR=$(abspath $(FECO_RESULTS)) FECO_REPORTS_DIR=$(abspath $(FECO_REPORTS)) \
	FECO_EDITS=$(abspath $(FECO_EDITS)) $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/feco.tcl \
	    RUN_LOG_NAME_STEM=6_feco

$(FECO_DEF): $(FECO_ODB)
	$(ORFS) FLOW_VARIANT=feco do-6_report

feco-gds: $(FECO_GDS)

$(FECO_GDS): $(FECO_DEF)
	$(ORFS) FLOW_VARIANT=feco do-gds

# ------------------------------------------------------------------------------
# Hand-off views, own checks and sign-off of the ECO layout
# ------------------------------------------------------------------------------
# The targets of the base run again on the ECO's files. The ECO's database
# is never remade from there (make -o), so that the base's rules for it stay
# idle, and the views follow the ECO's final DEF. NETLIST and RTL_FILES keep
# the base's values: the base's floorplan and synthesis stamps read them, and
# a patched value would rebuild the base from the patched RTL.
FECO_HANDOFF = $(FECO_DIR)/handoff
FECO_VARS    = SIGNED_VARIANT=feco ECO_RESULTS=$(FECO_RESULTS) SIGNED_DEF=$(FECO_DEF) SIGNED_GDS=$(FECO_GDS) \
               SIGNED_NETLIST=$(FECO_FINAL_V) HANDOFF=$(FECO_HANDOFF) VIEWS_WORK=$(FECO_DIR)/views \
               LAYOUT_NETLIST=$(FECO_NETLIST) GL_RTL_FILES="$(FECO_RTL)" GL_BUILD=$(FECO_DIR)/gl \
               GL_BENCH_TB=$(FECO_SRC)/tb/pdec_tb.sv GL_XCHECK_TB=$(FECO_SRC)/tb/gl/x_check_tb.sv \
               SIGNOFF_CFG=signoff/pdec_feco.toml SCAN_CHAIN_SPREAD=9
FECO_MAKE    = $(MAKE) --no-print-directory $(FECO_VARS) -o $(FECO_ODB)

.PHONY: feco-handoff feco-views feco-own-checks feco-layout-checks feco-signoff-whole feco-bench

feco-handoff: $(FECO_GDS)
	$(FECO_MAKE) handoff

feco-views: feco-handoff
	@mkdir -p eco/views
	cp $(addprefix $(FECO_HANDOFF)/,$(RELEASED_VIEWS)) eco/views/

feco-own-checks: $(FECO_DEF)
	$(FECO_MAKE) own-checks

feco-layout-checks:
	$(FECO_MAKE) layout-checks

feco-bench: $(FECO_DESIGN)
	$(SIGNOFF) run signoff/pdec_feco.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/feco_bench

feco-signoff-whole:
	$(SIGNOFF) run signoff/pdec_feco.toml -j $(SIGNOFF_WHOLE_JOBS) $(SIGNOFF_WHOLE_FLAGS) --out build/signoff/pdec-feco

# Single own checks of the ECO layout, which its sign-off faults call on
# damaged copies
.PHONY: feco-scan-flush feco-x-check feco-check-model

feco-scan-flush:
	$(FECO_MAKE) scan-flush GL_NETLIST=$(FECO_FINAL_V)

feco-x-check:
	$(FECO_MAKE) x-check GL_NETLIST=$(FECO_FINAL_V)

feco-check-model:
	$(FECO_MAKE) check-model

# ------------------------------------------------------------------------------
# Equivalence of the ECO's final netlist to the patched RTL, scan_en at 0
# ------------------------------------------------------------------------------
.PHONY: feco-equiv

feco-equiv: $(FECO_DEF)
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(FECO_FINAL_V) EQUIV_DESIGN=$(FECO_DESIGN) \
	  EQUIV_HINTS=$(FECO_DIR)/synth/hints EQUIV_DIR=$(FECO_DIR)/equiv -o $(FECO_FINAL_V)

# ------------------------------------------------------------------------------
# Removed gates in the frozen table of the ECO's configuration
# ------------------------------------------------------------------------------
# feco-except checks that the committed list is the ECO's, and
# feco-except-write writes it after the ECO has changed.
FECO_EXCEPT = python3 scripts/eco_except.py --removed $(FECO_REPORTS)/removed.txt --config signoff/pdec_feco.toml \
                --patterns "feco_*" "u_result.jobs_failed*"

.PHONY: feco-except feco-except-write

feco-except: $(FECO_DEF)
	$(FECO_EXCEPT)

feco-except-write: $(FECO_DEF)
	$(FECO_EXCEPT) --write

# ------------------------------------------------------------------------------
# Mutants of the ECO's own logic against the patched bench
# ------------------------------------------------------------------------------
.PHONY: feco-mutants

feco-mutants:
	python3 scripts/eco_mutants.py --mutants eco/mutants.txt --work $(FECO_DIR)/mutants --threads 4

# ------------------------------------------------------------------------------
# Picture of the ECO's cells at the west end of the die
# ------------------------------------------------------------------------------
# Highlighting needs the viewer's GUI mode, drawn off screen.
.PHONY: feco-picture

feco-picture: $(FECO_DEF) flow/eco_picture.tcl
	@mkdir -p $(FECO_DIR)/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FECO_DEF) PICTURE_DIR=$(FECO_DIR)/pictures \
	PICTURE_LEFS="$(PICTURE_LEFS)" $(OPENROAD_VIEW) -gui -exit -no_splash flow/eco_picture.tcl \
	  > $(FECO_DIR)/pictures/eco_picture.log 2>&1 || { tail -20 $(FECO_DIR)/pictures/eco_picture.log; exit 1; }
	@test -s $(FECO_DIR)/pictures/eco_cells.png || { echo "feco-picture: no image written"; exit 1; }
	convert $(FECO_DIR)/pictures/eco_cells.png -resize 1000x -colors 64 $(FECO_DIR)/pictures/eco_cells_small.png
