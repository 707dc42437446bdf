# Query partition

export DESIGN_NAME = wau_query
export DESIGN_NICKNAME = wau_query

include $(dir $(DESIGN_CONFIG))../common/settings.mk

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

export PLACE_DENSITY = 0.62
