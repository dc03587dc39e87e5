FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export PLATFORM        = asap7
export DESIGN_NAME     = huasco_sw
export DESIGN_NICKNAME = huasco_sw

# The first Vt gives taps, ties, fillers and hold buffers.
export ASAP7_USE_VT = LVT RVT SLVT

# MACROS
MACRO_NAMES = fakeram7_256x256 fakeram7_256x32 fakeregfile_128x64
MACRO_LIBS  = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# CORNERS
# The macros have a typical view only, which stands in both corners. Steps that take
# one corner, and the supply voltage of the IR analysis, take the slow one.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# SYNTHESIS
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/huasco_sw.v
export SDC_FILE            ?= $(PROJECT_DIR)/build/synth/huasco_sw.sdc

# FLOORPLAN
# The outline was fixed at RTL freeze from 53% of that netlist's area at 1.3:1, and the core
# sits 2.16 um inside the die on every side. A netlist that would start above
# FLOORPLAN_MAX_UTILIZATION stops the floorplan instead of resizing it.
export DIE_AREA                  = 0 0 257.364 198.720
export CORE_AREA                 = 2.16 2.16 255.204 196.560
export FLOORPLAN_ASPECT          = 1.3
export FLOORPLAN_MAX_UTILIZATION = 58
export POOL_CHANNEL          = 14.0
export REGFILE_CHANNEL       = 8.64
export MACRO_HALO            = 1.08

export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL      = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# TAPS AND GRID
# Rows are cut at the macro halo, so no cell can sit in a keep-out.
export MACRO_ROWS_HALO_X = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(MACRO_HALO)
export PDN_TCL           = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY_LB_ADDON = 0.20

# SCAN
# Chains are stitched by location once the cells have their global places.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# CLOCK TREE
# The hooks take the macro clock pins off the tree and put them back on the register
# tree, move the divider to the root, and repair timing against the built tree. The lane
# and prot trees are built in the post hook with their own settings, after the other trees.
export PRE_CTS_TCL            = $(FLOW_DIR)/clock_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/clock_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC               = $(SDC_FILE)
export CTS_ARGS               = -clk_nets {core_tree_clock ahb_clock} \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} -sink_clustering_enable
export LANE_CTS_ARGS          = -clk_nets lane_clock -buf_list {BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL \
    BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
export PROT_CTS_ARGS          = -clk_nets prot_clock -buf_list {BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL \
    BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
export CORE_TREE_DELAY_CELLS  = 0
export HOLD_SLACK_MARGIN      = 10

# ROUTING
# Nets in the router's last markers are routed again on the routed database, and setup
# or hold that misses its margin on the extracted wires is repaired there by an ECO.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/post_route.tcl
export ECO_SETUP_MARGIN      = 5
export ECO_HOLD_MARGIN       = 5

# FINISH
# The register-file macros have no layout in the kit.
export GDS_ALLOW_EMPTY      = fake.*
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl

# IR ANALYSIS
export MACRO_POWER_MW    = fakeram7_256x256 3.0 fakeregfile_128x64 1.0 fakeram7_256x32 0.6
export IR_DROP_LIMIT_PCT = 1.5

# SPEED GRADE AND LOW-POWER LAYOUT
# A grade's or a variant's own settings come last and replace the ones above.
ifneq ($(GRADE),)
include $(FLOW_DIR)/grade_$(GRADE).mk
else ifneq ($(VARIANT),)
include $(FLOW_DIR)/$(VARIANT).mk
endif
