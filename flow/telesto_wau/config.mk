# Unit top telesto_wau on the asap7 platform

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR := $(abspath $(TOP_FLOW_DIR)/../..)
# The grade's build tree, which holds the partitions' views
ifeq ($(BUILD_DIR),)
$(error BUILD_DIR names no build tree)
endif

export DESIGN_NAME = telesto_wau
export DESIGN_NICKNAME = telesto_wau
export PLATFORM = asap7
export WORK_HOME ?= $(BUILD_DIR)/flow/telesto_wau

# Floorplan numbers
export GEOMETRY_TCL = $(REPO_DIR)/flow/common/unit_geometry.tcl
geometry = $(if $(1),$(shell echo 'source $(GEOMETRY_TCL); puts [set ::geometry::$(1)]' | tclsh))

# Netlist, constraints and partition views
# The functional SDC leaves scan_en free when SCAN_FREE is set, so that repair sees the shift paths.
export SCAN_FREE = 1
export SYNTH_NETLIST_FILES ?= $(BUILD_DIR)/telesto_wau/synth.v
export SDC_FILE ?= $(REPO_DIR)/constraints/telesto_wau.func.sdc
# The flow clears SDC_FILE between stages, so the hooks find the constraints under this name
export CONSTRAINTS_SDC := $(SDC_FILE)
export BANK_ABSTRACT_DIR ?= $(BUILD_DIR)/wau_bank/abstract
export QUERY_ABSTRACT_DIR ?= $(BUILD_DIR)/wau_query/abstract
export ADDITIONAL_LEFS = $(BANK_ABSTRACT_DIR)/wau_bank.lef $(QUERY_ABSTRACT_DIR)/wau_query.lef
export ADDITIONAL_LIBS = $(BANK_ABSTRACT_DIR)/wau_bank_slow.lib $(QUERY_ABSTRACT_DIR)/wau_query_slow.lib

# Libraries
# Repair works on the slow and the fast corner together, each with the partitions' own view of it.
export CORNER = WC
export ASAP7_USE_VT ?= LVT RVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_ABSTRACT_DIR)/wau_bank_slow.lib $(QUERY_ABSTRACT_DIR)/wau_query_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_ABSTRACT_DIR)/wau_bank_fast.lib $(QUERY_ABSTRACT_DIR)/wau_query_fast.lib

# Floorplan
export DIE_AREA = 0 0 $(call geometry,unit_width) $(call geometry,unit_height)
export CORE_AREA = $(DIE_AREA)
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/partitions.tcl
export POST_TAPCELL_TCL = $(TOP_FLOW_DIR)/ties.tcl
export MACRO_PLACE_HALO = $(call geometry,partition_halo) $(call geometry,partition_halo)
export MACRO_ROWS_HALO_X = $(call geometry,partition_halo)
export MACRO_ROWS_HALO_Y = $(call geometry,partition_halo)
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/network_tracks.tcl

# Pins
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export IO_PLACER_H = $(call geometry,pin_layers)
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -exclude top:* -exclude right:* -exclude bottom:*

# The stock port buffering is off. The hook after global placement puts one buffer beside each port
# instead, the query partition's stream ports included, whose buffers sit in the west strip.
export DONT_BUFFER_PORTS = 1

# Placement
export PLACE_DENSITY ?= 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/global_place_post.tcl

# Clock tree
# The tree reaches the partitions' clk pins along the south channel and is balanced against
# their views' insertion delay. Port budgets count from the mean clock arrival, so timing is
# repaired in the hook after the tree, with the constraints read again.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_tree_pre.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/clock_tree_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The chains are regrouped by clock leaf after the tree, before hold repair (scan_leaf_order.tcl)
export SCAN_LEAF_ORDER = 1
export CTS_BUF_LIST = BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 5

# Routing
export MIN_CLK_ROUTING_LAYER = M4
# No repair after global routing. Every net from the west half to s2 and the east banks crosses
# x = 209.8 um in the south strip, which holds 398 horizontal tracks, and the repair's buffers
# split nets there until up to 594 crossed it. Timing is repaired after the clock tree instead.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route_post.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = $(call geometry,unit_top_layer)

# Timing ECO after routing, on extracted parasitics
export ECO_SETUP_MARGIN = 12
export ECO_HOLD_MARGIN = 7
export ECO_ROUTE_ARGS = -verbose 1

# Reports
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/layer_rc.tcl

# GDS
# The partitions' own layouts are merged in. The kit memories inside them come without a layout,
# so their cells stay empty.
export ADDITIONAL_GDS = $(BUILD_DIR)/wau_bank/final.gds $(BUILD_DIR)/wau_query/final.gds
export GDS_ALLOW_EMPTY = fake.*

# Settings of the speed grade, where it has its own
ifeq ($(WAU_GRADE),)
$(error WAU_GRADE names no speed grade)
endif
ifneq ($(wildcard $(dir $(DESIGN_CONFIG))grade_$(WAU_GRADE).mk),)
include $(dir $(DESIGN_CONFIG))grade_$(WAU_GRADE).mk
endif
