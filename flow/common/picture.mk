# Layout picture of the unit top for the README

PICTURE_OUT ?= $(BUILD)/picture/layout.png
PICTURE_DEF ?= $(firstword $(wildcard $(BUILD)/telesto_wau/final.def) $(BUILD)/telesto_wau/placed.def)
PICTURE_LEFS = $(TECH_LEF) $(CELL_LEFS) $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/abstract/$(level).lef)

.PHONY: picture

picture:
	$(PYTHON) scripts/layout_picture.py --def $(PICTURE_DEF) $(addprefix --lef ,$(PICTURE_LEFS)) \
	  --geometry flow/common/unit_geometry.tcl --out $(PICTURE_OUT)
