# Partition flow settings by stage, included by each partition's config.mk

FLOW_COMMON := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export PLATFORM = asap7

# Libraries
# LVT comes first, so flops, ties, taps and clock buffers are LVT. Repair may use all three.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# Constraints
# The functional SDC leaves scan_en free when SCAN_FREE is set, so that repair also sees the
# shift paths.
export SCAN_FREE = 1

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
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/scan_stitch.tcl
export TNS_END_PERCENT = 100
