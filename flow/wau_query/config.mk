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
