# ==============================================================================
# config.mk : ORFS design configuration of pdec on ASAP7
# ==============================================================================
# The ORFS Makefile reads this file from the project's root. mk/flow.mk passes
# the netlist, the build folder and the cell lists that the platform overwrites.

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
export DESIGN_NAME     = pdec
export DESIGN_NICKNAME = pdec
export PLATFORM        = asap7
export SDC_FILE       ?= $(PROJECT_DIR)/constraints/pdec_func.sdc

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------
# LVT comes first, so taps, ties, fill and new flops are LVT cells.
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The die is the frozen 4:1 outline, 512.800 x 128.200 um. The core holds the
# synthesized cells and memories at 46%: 9,256 sites by 428 rows, 6.48 um from
# the west edge and 23 rows from the south one, which leaves the supply ring
# 6.21 to 6.50 um on every side.
export DIE_AREA          = 0 0 512.800 128.200
export CORE_AREA         = 6.480 6.210 506.304 121.770
export START_UTILIZATION = 46

export PRE_FLOORPLAN_TCL    = $(FLOW_DIR)/dont_use.tcl
export FOOTPRINT_TCL        = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL          = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl

export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL   = M5
export PIN_CORNER_UM        = 7.48
export CONTROL_STRIP_UM     = 20.0
export MEMORY_CHANNEL_UM    = 24.0
export CENTER_GAP_UM        = 4.0
export ROW_MIN_UM           = 14.0
export TAP_DISTANCE_UM      = 25

# Every memory is fixed before the macro placer runs, so it only lays soft
# blockages, and its halo is kept equal to the hard one.
export MACRO_HALO_UM        = 2.0
export MACRO_PLACE_HALO     = 2 2

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
# Signals stay on M1 to M7, and M8 and M9 carry the supply alone.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export PLACE_DENSITY                    = 0.50
export GPL_TIMING_DRIVEN                = 1
export GPL_ROUTABILITY_DRIVEN           = 1
# The placer's own routing estimate ended with its busiest 5% of horizontal
# edges at 1.07 of its target of 1.0, where the global route later overflowed.
# It aims at 0.75 instead.
export GLOBAL_PLACEMENT_ARGS            = -routability_target_rc_metric 0.75
export POST_GLOBAL_PLACE_TCL            = $(FLOW_DIR)/scan_stitch.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/dont_use.tcl
export SKIP_REPORT_METRICS              = 1

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The timing repair after the tree runs in POST_CTS_TCL, once the port budgets
# have been read again from the tree's mean arrival. SDC_FILE is unset by then.
export PRE_CTS_TCL            = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export PDEC_SDC               = $(PROJECT_DIR)/constraints/pdec_func.sdc
export MEMORY_CLOCK_LEAD_PS   = 30
export MEMORY_CLOCK_BUFFER    = BUFx8_ASAP7_75t_L
export HOLD_CELLS             = HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L
export TEST_SLEW_MARGIN       = 30
export MAX_WIRE_UM            = 150
export HOLD_REPAIR_ARGS      ?=

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# Setup is repaired to its limit. Of the 100 worst ends of the extracted
# layout of release 1.0, the global-route estimate overstated one by 29 ps and
# the rest by 15 ps at most, and understated as many (runs/r19_release.rst);
# the ECO repairs what the extracted layout still misses.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 10

# ------------------------------------------------------------------------------
# Routing and fill
# ------------------------------------------------------------------------------
# The global route leaves an overflow against the platform's 25% reserve on
# every layer, with free tracks in each overflowing gcell edge, which detailed
# routing clears. The flow goes on to timing repair on the global routes.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 20 -verbose -allow_congestion
export PRE_GLOBAL_ROUTE_TCL         = $(FLOW_DIR)/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL        = $(FLOW_DIR)/post_grt.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export PRE_DETAIL_ROUTE_TCL         = $(FLOW_DIR)/pre_drt.tcl

# ------------------------------------------------------------------------------
# Timing ECO on the routed block
# ------------------------------------------------------------------------------
# Ends that the ECO padded to 4 ps of hold on its own extraction lay up to
# 2.3 ps short of sign-off's hold once routed (r16), so the hold margin is
# 10 ps. Setup is repaired to the 20 ps that release 1.1 keeps at sign-off
# for the memories' typical-only models: a layout whose ECO left 10.8 ps on
# its own extraction read 17.9 ps at sign-off (runs/r19_release.rst). The
# slew margin is in percent of each pin's limit.
export ECO_SLEW_MARGIN  = 10
export ECO_SETUP_MARGIN = 20
export ECO_HOLD_MARGIN  = 10
