# Hand-off views of every level: GDS, netlist, LEF, Liberty by corner, SPEF and stand-alone SDC

HANDOFF ?= $(BUILD)/handoff
HANDOFF_THREADS ?= 3
HANDOFF_LEVELS := $(PARTITIONS) telesto_wau
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_SLACK = $(HANDOFF_WORK)/slack
handoff_tag_slow := SS
handoff_tag_typical := TT
handoff_tag_fast := FF

# Every session is a timer run of its own. The functional constraints leave scan_en free when
# SCAN_FREE is set, which the hand-off must not see.
HANDOFF_TIMER = env -u SCAN_FREE $(OPENROAD_EXE) -no_init -threads $(HANDOFF_THREADS) -exit

# Libraries of a level at a corner. The unit reads its partitions' hand-off views of that corner.
handoff_libs = $(call cell_libs,$(handoff_tag_$(2))) $(if $(filter telesto_wau,$(1)), \
  $(foreach level,$(PARTITIONS),$(HANDOFF)/$(level)/$(level)_$(2).lib),$(call macro_libs,$(1)))
handoff_odb = $(call flow_results,$(1))/6_final.odb

# Inputs, which must not change while the hand-off runs
HANDOFF_PARTITION_VIEWS := $(foreach level,$(PARTITIONS),$(addprefix $(BUILD)/$(level)/abstract/, \
  $(level).lef $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).lib)))
HANDOFF_INPUTS = $(foreach level,$(HANDOFF_LEVELS),$(BUILD)/$(level)/final.gds $(BUILD)/$(level)/final.v \
  $(addprefix $(call flow_results,$(level))/6_final.,odb sdc spef) \
  $(foreach mode,$(HANDOFF_MODES),$(CONSTRAINTS_DIR)/$(level).$(mode).sdc)) $(HANDOFF_PARTITION_VIEWS) \
  $(wildcard flow/common/*geometry.tcl) signoff/telesto_wau.shared.toml $(GRADE_TCL)

# $(1) log, the rest the command; the log's end is shown when the session fails
handoff_run = $(2) > $(1) 2>&1 || { tail -20 $(1); echo "handoff: failed, see $(1)"; exit 1; }

# Layout, netlist and parasitics
# ASAP7's extraction rules (the platform's rcx_patterns.rules) hold a single process corner, model
# 0. The flow's final step extracts it from the routed database into 6_final.spef, and sign-off
# extracts the same model once and times the slow, typical and fast corners on it. So one SPEF of
# each level serves every corner.
define handoff_copy
	cp $(BUILD)/$(1)/final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(BUILD)/$(1)/final.v $(HANDOFF)/$(1)/$(1).v
	cp $(call flow_results,$(1))/6_final.spef $(HANDOFF)/$(1)/$(1).spef

endef

# Partition views, from the partitions' own final step
define handoff_partition_views
	cp $(BUILD)/$(1)/abstract/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(1)/abstract/$(1)_$(corner).lib) \
	  $(HANDOFF)/$(1)/

endef

# Unit Liberty, one session for each corner
define handoff_unit_liberty
	$(call handoff_run,$(HANDOFF_WORK)/telesto_wau_$(1)_lib.log,HANDOFF_LEVEL=telesto_wau HANDOFF_CORNER=$(1) \
	  HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_LIBS="$(call handoff_libs,telesto_wau,$(1))" \
	  HANDOFF_ODB=$(call handoff_odb,telesto_wau) HANDOFF_FLOW_SDC=$(call flow_results,telesto_wau)/6_final.sdc \
	  HANDOFF_SPEF=$(HANDOFF)/telesto_wau/telesto_wau.spef HANDOFF_OUT=$(HANDOFF)/telesto_wau/telesto_wau_$(1).lib \
	  $(HANDOFF_TIMER) flow/common/handoff_liberty.tcl)

endef

# Stand-alone SDC of a level, mode and corner
define handoff_sdc
	$(call handoff_run,$(HANDOFF_WORK)/$(1).$(2).$(3).sdc.log,HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) \
	  HANDOFF_SDC=$(CONSTRAINTS_DIR)/$(1).$(2).sdc HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_ODB=$(call handoff_odb,$(1)) \
	  HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1).spef HANDOFF_LIBS="$(call handoff_libs,$(1),$(3))" \
	  HANDOFF_OUT=$(HANDOFF)/$(1)/$(1).$(2).$(3).sdc $(HANDOFF_TIMER) flow/common/handoff_sdc.tcl)

endef

.PHONY: handoff handoff-views handoff-check handoff-check-bad

handoff: $(addprefix final-,$(HANDOFF_LEVELS))
	$(MAKE) --no-print-directory handoff-views

handoff-views:
	rm -rf $(HANDOFF_WORK) $(addprefix $(HANDOFF)/,$(HANDOFF_LEVELS))
	mkdir -p $(HANDOFF_WORK) $(addprefix $(HANDOFF)/,$(HANDOFF_LEVELS))
	touch $(HANDOFF_WORK)/start
	for view in $(HANDOFF_PARTITION_VIEWS); do \
	  level=$$(basename $$(dirname $$(dirname $$view))); \
	  [ $$view -nt $(BUILD)/$$level/final.def ] || { echo "handoff: $$view is older than the layout of $$level"; exit 1; }; \
	done
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_copy,$(level)))
	$(foreach level,$(PARTITIONS),$(call handoff_partition_views,$(level)))
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_unit_liberty,$(corner)))
	$(PYTHON) scripts/measure_ir_total.py --write-sources signoff/telesto_wau.shared.toml $(HANDOFF_WORK)/feed_points.txt
	$(call handoff_run,$(HANDOFF_WORK)/telesto_wau_lef.log,GEOMETRY_TCL=flow/common/unit_geometry.tcl \
	  HANDOFF_LEVEL=telesto_wau HANDOFF_ODB=$(call handoff_odb,telesto_wau) HANDOFF_WORK=$(HANDOFF_WORK) \
	  HANDOFF_SOURCES=$(HANDOFF_WORK)/feed_points.txt HANDOFF_OUT=$(HANDOFF)/telesto_wau/telesto_wau.lef \
	  $(HANDOFF_TIMER) flow/common/handoff_lef.tcl)
	grep -h "FLW-72" $(HANDOFF_WORK)/*.log
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	  $(call handoff_sdc,$(level),$(mode),$(corner)))))
	changed=$$(find $(HANDOFF_INPUTS) -newer $(HANDOFF_WORK)/start); \
	if [ -n "$$changed" ]; then echo "handoff: inputs changed during the run, run it again:" $$changed; exit 1; fi
	$(handoff_check_all)
	for level in $(PARTITIONS); do \
	  [ $(BUILD)/telesto_wau/final.def -nt $(BUILD)/$$level/abstract/$$level.lef ] || \
	    echo "note: the unit's layout is older than the views of $$level"; \
	done
	ls -l $(addprefix $(HANDOFF)/,$(HANDOFF_LEVELS))

# Worst slack and every endpoint's slack under the written SDC against the project's own
# constraints, for each level, mode and corner, each in a fresh session
# $(1) level, $(2) mode, $(3) corner, $(4) SDC, $(5) original or written, $(6) result file
handoff_slack = SLACK_TOP=$(1) SLACK_NETLIST=$(HANDOFF)/$(1)/$(1).v SLACK_SPEF=$(HANDOFF)/$(1)/$(1).spef \
  SLACK_LIBS="$(call handoff_libs,$(1),$(3))" SLACK_SDC=$(4) SLACK_SOURCE=$(5) SLACK_OUT=$(6) \
  $(HANDOFF_TIMER) scripts/handoff_slack.tcl > $(6).log 2>&1 || { tail -5 $(6).log; status=1; }

# $(1) level, $(2) mode, $(3) corner, $(4) written SDC, $(5) name of the case
handoff_compare = $(call handoff_slack,$(1),$(2),$(3),$(CONSTRAINTS_DIR)/$(1).$(2).sdc,original,$(HANDOFF_SLACK)/$(5).original); \
  $(call handoff_slack,$(1),$(2),$(3),$(4),written,$(HANDOFF_SLACK)/$(5).written); \
  $(PYTHON) scripts/check_handoff_sdc.py --label "$(1) $(2) $(3)" --original $(HANDOFF_SLACK)/$(5).original \
    --written $(HANDOFF_SLACK)/$(5).written --sdc $(4) || status=1;

handoff_check_all = mkdir -p $(HANDOFF_SLACK); status=0; \
  $(call handoff_check_lef,$(HANDOFF)/telesto_wau/telesto_wau.lef) || status=1; \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    $(call handoff_compare,$(level),$(mode),$(corner),$(HANDOFF)/$(level)/$(level).$(mode).$(corner).sdc,$(level).$(mode).$(corner))))) \
  exit $$status

handoff-check:
	$(handoff_check_all)

# The unit's LEF: outline, west-edge pins, open network tracks and the supply pins at the feed points
handoff_check_lef = $(PYTHON) scripts/check_handoff_lef.py --lef $(1) --tech-lef $(TECH_LEF) --config signoff/telesto_wau.shared.toml

# The comparison must fail on a written SDC with one line removed: the setup uncertainty, which
# moves the worst setup slack, and the setup output delay of one port, which leaves its endpoint
# untimed while the worst slack stays. It must also refuse the project's own constraints, which
# are no plain SDC. The LEF check must fail on the unit's LEF with its first M7 obstruction removed,
# and on the writer's own abstract, which covers the network tracks and makes whole straps pins.
HANDOFF_BAD = $(HANDOFF_WORK)/bad
HANDOFF_BAD_SOURCE = $(HANDOFF)/wau_bank/wau_bank.func.slow.sdc
handoff_expect_fail = ! ( status=0; $(call handoff_compare,wau_bank,func,slow,$(1),$(2)) exit $$status ) \
  > $(HANDOFF_BAD)/$(2).txt; cat $(HANDOFF_BAD)/$(2).txt; \
  grep -q "$(3)" $(HANDOFF_BAD)/$(2).txt || { echo "handoff-check-bad: '$(3)' not seen"; exit 1; }

handoff-check-bad:
	mkdir -p $(HANDOFF_BAD) $(HANDOFF_SLACK)
	sed '/^set_clock_uncertainty -setup/d' $(HANDOFF_BAD_SOURCE) > $(HANDOFF_BAD)/no_uncertainty.sdc
	sed '0,/^set_output_delay .* -max /{//d}' $(HANDOFF_BAD_SOURCE) > $(HANDOFF_BAD)/no_output_delay.sdc
	for bad in no_uncertainty no_output_delay; do \
	  [ $$(diff $(HANDOFF_BAD_SOURCE) $(HANDOFF_BAD)/$$bad.sdc | grep -c '^<') = 1 ] || \
	    { echo "handoff-check-bad: $$bad.sdc does not lack exactly one line"; exit 1; }; \
	done
	$(call handoff_expect_fail,$(HANDOFF_BAD)/no_uncertainty.sdc,bad_uncertainty,worst setup slack)
	$(call handoff_expect_fail,$(HANDOFF_BAD)/no_output_delay.sdc,bad_output_delay,endpoints no longer timed)
	$(call handoff_expect_fail,constraints/wau_bank.func.sdc,bad_source,commands are no plain SDC)
	sed '/^    LAYER M7 ;/{n;d}' $(HANDOFF)/telesto_wau/telesto_wau.lef > $(HANDOFF_BAD)/no_obstruction.lef
	[ $$(diff $(HANDOFF)/telesto_wau/telesto_wau.lef $(HANDOFF_BAD)/no_obstruction.lef | grep -c '^<') = 1 ]
	! $(call handoff_check_lef,$(HANDOFF_BAD)/no_obstruction.lef) > $(HANDOFF_BAD)/lef.txt
	! $(call handoff_check_lef,$(HANDOFF_WORK)/telesto_wau_raw.lef) >> $(HANDOFF_BAD)/lef.txt
	cat $(HANDOFF_BAD)/lef.txt
	for fault in "M7 obstructions leave open more than the network tracks" "network tracks have M7 shapes within" \
	  "VDD pin shapes hold no feed point" "VSS pin shapes lie under obstructions"; do \
	  grep -q "$$fault" $(HANDOFF_BAD)/lef.txt || { echo "handoff-check-bad: '$$fault' not seen"; exit 1; }; \
	done
	echo "handoff-check-bad: every bad SDC and LEF failed as expected"
