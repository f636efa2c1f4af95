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
# The core holds the synthesized cells and memories at 46%, long edges north and
# south. The margin takes the supply ring.
export CORE_UTILIZATION  = 46
export CORE_ASPECT_RATIO = 0.25
export CORE_MARGIN       = 6.48

export PRE_FLOORPLAN_TCL    = $(FLOW_DIR)/dont_use.tcl
export FOOTPRINT_TCL        = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL          = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl

export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL   = M5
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
export HOLD_CELLS             = HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 5

# ------------------------------------------------------------------------------
# Routing and fill
# ------------------------------------------------------------------------------
# The global route leaves an overflow against the platform's 25% reserve on
# every layer, with free tracks in each overflowing gcell edge, which detailed
# routing clears. The flow goes on to timing repair on the global routes.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export PRE_DETAIL_ROUTE_TCL         = $(FLOW_DIR)/pre_drt.tcl

# ------------------------------------------------------------------------------
# Timing ECO on the routed block
# ------------------------------------------------------------------------------
# On r10 the flow's extraction read the worst hold path 1.1 ps better than
# sign-off at the fast corner, and setup 61 ps in hand at the slow one.
# The slew margin is in percent of each pin's limit.
export ECO_SLEW_MARGIN  = 10
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN  = 4
