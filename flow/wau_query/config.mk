# Query partition

export DESIGN_NAME = wau_query
export DESIGN_NICKNAME = wau_query

include $(dir $(DESIGN_CONFIG))../common/settings.mk

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

export PLACE_DENSITY = 0.62

# Repair margins above the bank's. On the response lanes' input paths the sign-off extraction gave
# up to 10 ps less than the global-route estimate, hold at the fast corner and setup at the slow one
# in turn, and a setup margin of 20 ps left hold repair short of its margin on the same paths.
export SETUP_SLACK_MARGIN = 15
export HOLD_SLACK_MARGIN = 20

# The scan chains' links (one scan flop's output to the next SI) get a hold margin of their own,
# which the hooks after the clock tree and after global routing repair (scan_links.tcl). Of the
# 2,293 hold buffers that one 20 ps margin gave, 1,261 drove an SI pin and 616 another hold buffer.
# With the links at 6 ps the partition signed off its timing at +12.5 ps setup and +7.2 ps hold
# (--only timing), with 65 um2 fewer cells.
export SCAN_LINK_HOLD_MARGIN = 6
export POST_GLOBAL_ROUTE_TCL = $(dir $(DESIGN_CONFIG))../common/global_route_links.tcl
