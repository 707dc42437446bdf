# Setup endpoints by path class, on a level's placed (STAGE=placed) or global-routed (STAGE=grt) database

# The script is found beside this file, so that the target also runs from another checkout.
PATH_CLASSES_SCRIPT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../../scripts/path_classes.tcl)
path_classes_odb_placed := 3_place.odb
path_classes_odb_grt := 5_1_grt.odb

.PHONY: $(foreach level,$(LEVELS),path-classes-$(level))

$(foreach level,$(LEVELS),path-classes-$(level)): STAGE ?= grt
$(foreach level,$(LEVELS),path-classes-$(level)): path-classes-%:
	mkdir -p $(MEASURE)
	rm -f $(MEASURE)/path_classes_$*_$(STAGE).txt $(MEASURE)/path_classes_$*_$(STAGE).csv
	PLATFORM_DIR=$(PLATFORM_DIR) WAU_GRADE_TCL=$(WAU_GRADE_TCL) PATH_CLASSES_LEVEL=$* PATH_CLASSES_STAGE=$(STAGE) \
	PATH_CLASSES_ODB=$(call flow_results,$*)/$(path_classes_odb_$(STAGE)) PATH_CLASSES_SDC=$(CONSTRAINTS_DIR)/$*.func.sdc \
	PATH_CLASSES_LIBS="$(call level_libs,$*,slow)" PATH_CLASSES_MEMORIES="$(foreach level,$(PARTITIONS),$(MACRO_$(level)))" \
	PATH_CLASSES_PARTITIONS="$(PARTITIONS)" PATH_CLASSES_OUT=$(MEASURE)/path_classes_$*_$(STAGE).txt \
	$(OPENROAD_EXE) -no_init -threads 4 -exit $(PATH_CLASSES_SCRIPT) > $(MEASURE)/path_classes_$*_$(STAGE).log 2>&1 \
	  || { grep '^FAIL' $(MEASURE)/path_classes_$*_$(STAGE).log || tail -5 $(MEASURE)/path_classes_$*_$(STAGE).log; exit 1; }
	cat $(MEASURE)/path_classes_$*_$(STAGE).txt

# The report must fail on a database that is not there
.PHONY: path-classes-bad
path-classes-bad:
	! $(MAKE) --no-print-directory path-classes-wau_bank path_classes_odb_grt=missing_5_1_grt.odb \
	  MEASURE=$(MEASURE)/path_classes_bad > $(MEASURE)/path_classes_bad.txt 2>&1
	grep -q "^FAIL path classes: missing input file .*missing_5_1_grt.odb" $(MEASURE)/path_classes_bad.txt
	echo "path-classes-bad: a missing database caught"
