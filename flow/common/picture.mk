# Layout picture of the unit top for the README

# A level's final DEF, or its placed DEF before routing
picture_def = $(firstword $(wildcard $(BUILD)/$(1)/final.def) $(BUILD)/$(1)/placed.def)

PICTURE_OUT ?= $(BUILD)/picture/layout.png
PICTURE_DEF ?= $(call picture_def,telesto_wau)
PICTURE_LEFS = $(TECH_LEF) $(CELL_LEFS) $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/abstract/$(level).lef)
PICTURE_PARTITION_DEFS = $(foreach level,$(PARTITIONS),$(level)=$(call picture_def,$(level)))

.PHONY: picture

picture:
	$(PYTHON) scripts/layout_picture.py --def $(PICTURE_DEF) $(addprefix --lef ,$(PICTURE_LEFS)) \
	  $(addprefix --partition-def ,$(PICTURE_PARTITION_DEFS)) \
	  --geometry flow/common/unit_geometry.tcl --out $(PICTURE_OUT)
