# Bank partition

export DESIGN_NAME = wau_bank
export DESIGN_NICKNAME = wau_bank

include $(dir $(DESIGN_CONFIG))../common/settings.mk

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

export PLACE_DENSITY = 0.60

# Settings of the speed grade, where it has its own
ifeq ($(WAU_GRADE),)
$(error WAU_GRADE names no speed grade)
endif
ifneq ($(wildcard $(dir $(DESIGN_CONFIG))grade_$(WAU_GRADE).mk),)
include $(dir $(DESIGN_CONFIG))grade_$(WAU_GRADE).mk
endif
