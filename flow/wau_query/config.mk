# Query partition

export DESIGN_NAME = wau_query
export DESIGN_NICKNAME = wau_query

include $(dir $(DESIGN_CONFIG))../common/settings.mk

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

export PLACE_DENSITY = 0.62

# Setup margin above the bank's. With the bank's 10 ps the routed response lanes came out at
# +1.7 ps, and the ECO's repair of them was undone for too little gain.
export SETUP_SLACK_MARGIN = 15

# Slack beyond the margins after the clock tree goes back for area (clock_tree_post.tcl). In the
# bank the same step took 7 ps of setup that the ECO then bought back with more cells than it saved.
export RECOVER_AREA_PERCENT = 100

# The chains are regrouped by clock leaf after the tree (scan_leaf_order.tcl), before hold repair
export SCAN_LEAF_ORDER = 1

# Settings of the speed grade, where it has its own
ifeq ($(WAU_GRADE),)
$(error WAU_GRADE names no speed grade)
endif
ifneq ($(wildcard $(dir $(DESIGN_CONFIG))grade_$(WAU_GRADE).mk),)
include $(dir $(DESIGN_CONFIG))grade_$(WAU_GRADE).mk
endif
