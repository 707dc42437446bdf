# Generated tables of the bus plan, the partition budgets and the integration notes (doc/generated)

DOCS_MEASURE ?= $(BUILD)/docs_figures
# The 1.125 GHz grade's tables stand in doc/generated, the other grade's in a folder of its own
DOCS_GENERATED := doc/generated$(if $(GRADE_SUFFIX),/$(GRADE))
DOCS_CORNERS := slow fast
DOCS_MODES := func shift

# Constraints of each level as the timer reads them
budget_libs = $(call cell_libs,SS) $(if $(filter telesto_wau,$(1)), \
  $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/abstract/$(level)_slow.lib),$(call macro_libs,$(1)))
budget_run = BUDGET_LEVEL=$(1) BUDGET_NETLIST=$(BUILD)/$(1)/final.v BUDGET_SDC=constraints/$(1).$(2).sdc \
  BUDGET_LIBS="$(call budget_libs,$(1))" BUDGET_OUT=$(DOCS_MEASURE)/budgets_$(1)_$(2).sdc \
  sta -no_init -no_splash -threads 2 -exit scripts/port_budgets.tcl

# The legs are timed on exactly the inputs of the flat timing run.
leg_run = $(subst scripts/flat_timing.tcl,scripts/leg_slack.tcl,$(call flat_run,$(1),$(2)))

docs_figures = $(PYTHON) scripts/docs_figures.py --build $(BUILD) --signoff $(BUILD)/signoff --measure $(DOCS_MEASURE) \
  --measure-ir $(MEASURE) \
  --bus-routes $(DOCS_MEASURE)/bus_routes.json --tracks $(DOCS_MEASURE)/tracks.log \
  --legs $(foreach corner,$(DOCS_CORNERS),$(foreach mode,$(DOCS_MODES),$(DOCS_MEASURE)/legs_$(mode)_$(corner).log)) \
  $(foreach level,$(LEVELS),--spef $(level)=$(SPEF_$(level)) \
    --flow-netlist $(level)=$(call flow_results,$(level))/6_final.v) \
  $(addprefix --scan-instance ,$(SCAN_INSTANCES)) --handoff $(or $(HANDOFF),$(BUILD)/handoff) \
  --config-suffix "$(GRADE_SUFFIX)" --out $(DOCS_GENERATED)

.PHONY: docs-figures
docs-figures:
	mkdir -p $(DOCS_MEASURE) $(DOCS_GENERATED)
	$(docs_figures) --write-manifest $(DOCS_MEASURE)/manifest.json
	start=$$SECONDS; status=0; \
	$(PYTHON) scripts/bus_routes.py --top $(BUILD)/telesto_wau/final.def \
	  $(foreach level,$(PARTITIONS),--block $(level)=$(BUILD)/$(level)/final.def) \
	  $(addprefix --lef ,$(CELL_LEFS) $(foreach level,$(PARTITIONS),$(call macro_lefs,$(level)))) \
	  --out $(DOCS_MEASURE)/bus_routes.json || status=1; \
	$(foreach level,$(LEVELS),$(foreach mode,$(DOCS_MODES), \
	  $(call budget_run,$(level),$(mode)) > $(DOCS_MEASURE)/budgets_$(level)_$(mode).log 2>&1 || \
	    { tail -3 $(DOCS_MEASURE)/budgets_$(level)_$(mode).log; status=1; };)) \
	$(foreach corner,$(DOCS_CORNERS),$(foreach mode,$(DOCS_MODES), \
	  $(call leg_run,$(corner),$(mode)) > $(DOCS_MEASURE)/legs_$(mode)_$(corner).log 2>&1 || \
	    { grep -E '^(FAIL|Error)' $(DOCS_MEASURE)/legs_$(mode)_$(corner).log | head -3; status=1; }; \
	  grep -E '^flat ' $(DOCS_MEASURE)/legs_$(mode)_$(corner).log;)) \
	$(PYTHON) scripts/measure_network_tracks.py --def $(BUILD)/telesto_wau/final.def --tech-lef $(TECH_LEF) \
	  > $(DOCS_MEASURE)/tracks.log 2>&1 || true; \
	$(docs_figures) --manifest $(DOCS_MEASURE)/manifest.json || status=1; \
	echo "docs figures: $$((SECONDS - start)) s"; exit $$status
