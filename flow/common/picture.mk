# Layout picture of the unit top for the README

PICTURE_OUT ?= $(BUILD)/picture/layout.png
PICTURE_DEF ?= $(firstword $(wildcard $(BUILD)/telesto_wau/final.def) $(BUILD)/telesto_wau/placed.def)
PICTURE_LEFS = $(TECH_LEF) $(CELL_LEFS) $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/abstract/$(level).lef)

.PHONY: picture

picture:
	$(PYTHON) scripts/layout_picture.py --def $(PICTURE_DEF) $(addprefix --lef ,$(PICTURE_LEFS)) \
	  --geometry flow/common/unit_geometry.tcl --out $(PICTURE_OUT)

# The same picture of ECO 1's top, with the cells that the ECO added framed
PICTURE_ECO_OUT ?= $(BUILD)/picture/layout_eco.png
PICTURE_ECO_CELLS = ^eco1_|^u_apb\.stall_q|^u_apb\.hold_wdata_q\\\[3\\\]

.PHONY: picture-eco

picture-eco:
	$(PYTHON) scripts/layout_picture.py --def $(BUILD)/eco/telesto_wau/final.def $(addprefix --lef ,$(PICTURE_LEFS)) \
	  --geometry flow/common/unit_geometry.tcl --out $(PICTURE_ECO_OUT) \
	  --highlight '$(PICTURE_ECO_CELLS)' --highlight-label "cells added by ECO 1"
