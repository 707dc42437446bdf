# Partition flow settings by stage, included by each partition's config.mk

FLOW_COMMON := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export PLATFORM = asap7

# Libraries
# LVT comes first, so flops, ties, taps and clock buffers are LVT. Repair may use all three.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# Repair works on the slow and the fast corner together. The kit macros have a typical view only,
# which stands in at both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Constraints
# The functional SDC leaves scan_en free when SCAN_FREE is set, so that repair also sees the
# shift paths.
export SCAN_FREE = 1

# The flow clears SDC_FILE after placement, so the hooks that read the constraints again find
# them under this name
export CONSTRAINTS_SDC := $(SDC_FILE)

# Floorplan
export DIE_AREA := $(shell tclsh $(FLOW_COMMON)/outline.tcl $(DESIGN_NAME))
export CORE_AREA := $(DIE_AREA)
export FOOTPRINT_TCL = $(FLOW_COMMON)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_COMMON)/macros.tcl
export TAPCELL_TCL = $(FLOW_COMMON)/tapcell.tcl
export PDN_TCL = $(FLOW_COMMON)/pdn.tcl
export POST_PDN_TCL = $(FLOW_COMMON)/supply_pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/global_place_post.tcl
export PRE_RESIZE_TCL = $(FLOW_COMMON)/feedthroughs.tcl
export TNS_END_PERCENT = 100

# Clock tree
# The port budgets count from the mean clock arrival, so the constraints are read again once the
# tree stands and timing is repaired in the hook after it.
export PRE_CTS_TCL = $(FLOW_COMMON)/clock_tree_pre.tcl
export POST_CTS_TCL = $(FLOW_COMMON)/clock_tree_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# Hold aims only a little above the constraints here, since the ECO after routing repairs hold on
# extracted parasitics.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 5

# Routing
export MIN_CLK_ROUTING_LAYER = M4
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Timing ECO after routing, on extracted parasitics. Sign-off's uncertainty is in the constraints.
# The ECO's own reading came within 0.8 ps of sign-off's hold at every level and read setup 1.8 to
# 4.8 ps low, so the margins keep the release's bars of +5 ps hold and +10 ps setup. At 9 ps of
# hold the query's response lanes and the bank's write data ran out of setup.
export ECO_SETUP_MARGIN = 12
export ECO_HOLD_MARGIN = 7
export ECO_ROUTE_ARGS = -verbose 1

# Views and GDS
# The kit macros come without a layout, so their cells stay empty in the GDS.
export GDS_ALLOW_EMPTY = fake.*
