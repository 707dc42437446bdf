# Query partition

export DESIGN_NAME = wau_query
export DESIGN_NICKNAME = wau_query

include $(dir $(DESIGN_CONFIG))../common/settings.mk

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

export PLACE_DENSITY = 0.62

# Repair aims 5 ps higher than at the bank. The sign-off extraction put the response lanes' input
# paths up to 6 ps below the global-route estimate at a 10 ps margin, and at 20 ps hold repair
# could no longer meet its margin on the same paths.
export SETUP_SLACK_MARGIN = 15
