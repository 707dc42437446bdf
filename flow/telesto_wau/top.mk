# Unit top: the flow on the partitions' abstracts, its sign-off and the floorplan checks

TOP_CTS_SCRIPTS := flow/telesto_wau/config.mk flow/common/scan_leaf_order.tcl \
  $(sort $(wildcard flow/telesto_wau/clock_tree_*.tcl))
TOP_SCRIPTS := flow/telesto_wau/config.mk $(wildcard flow/telesto_wau/grade_$(GRADE).mk) $(GLOBAL_ROUTE_HOLD_SCRIPT) flow/common/geometry.tcl flow/common/unit_geometry.tcl flow/common/scan_common.tcl \
  flow/common/spares.tcl \
  $(filter-out $(TOP_CTS_SCRIPTS),$(sort $(wildcard flow/telesto_wau/*.tcl)))
TOP_VIEWS := $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/abstract/$(level).lef \
  $(BUILD)/$(level)/abstract/$(level)_slow.lib $(BUILD)/$(level)/abstract/$(level)_fast.lib)

# The partition views come from the partitions' own flows, which rebuild them whenever their
# inputs change, so a view that is merely present is never taken as current. Placement and the
# tree repair timing against the views, so their stages redo when a view changes, even where the
# floorplan comes out the same.
floorplan-telesto_wau: synth-telesto_wau $(addprefix abstract-,$(PARTITIONS))
	$(STAMP) $(BUILD)/telesto_wau/.stamp/floorplan $(BUILD)/telesto_wau/floorplan.def "$(GRADE) $(FLOW_DONT_USE)" \
	  $(GRADE_TCL) $(BUILD)/telesto_wau/synth.v $(SDC_telesto_wau) $(SDC_SHARED) $(TOP_VIEWS) $(TOP_SCRIPTS) \
	  -- $(MAKE) --no-print-directory run-floorplan-telesto_wau

place-telesto_wau: floorplan-telesto_wau
	$(STAMP) $(BUILD)/telesto_wau/.stamp/place $(BUILD)/telesto_wau/placed.def "$(GRADE) $(FLOW_DONT_USE)" \
	  $(GRADE_TCL) $(BUILD)/telesto_wau/floorplan.def $(SDC_telesto_wau) $(SDC_SHARED) $(TOP_VIEWS) $(TOP_SCRIPTS) \
	  -- $(MAKE) --no-print-directory run-place-telesto_wau

run-place-telesto_wau:
	$(call orfs,telesto_wau) clean_place
	$(call orfs,telesto_wau) do-place do-3_6_place_repair_timing
	$(call orfs,telesto_wau) run RUN_SCRIPT=$(CURDIR)/flow/telesto_wau/placed_report.tcl \
	  RUN_LOG_NAME_STEM=3_7_placed PLACED_DIR=$(CURDIR)/$(BUILD)/telesto_wau
	cp $(call flow_results,telesto_wau)/scan_chains.txt $(BUILD)/telesto_wau/
	head -2 $(BUILD)/telesto_wau/reports/placed_timing.rpt

# Clock tree with the top's own hooks, then repair against it. The placed DEF does not carry what
# the placement scripts set on nets (dont_touch), so those scripts count as the tree's inputs too.
cts-telesto_wau: place-telesto_wau
	$(STAMP) $(BUILD)/telesto_wau/.stamp/cts $(call flow_results,telesto_wau)/4_cts.odb "$(GRADE) $(FLOW_DONT_USE)" \
	  $(GRADE_TCL) $(BUILD)/telesto_wau/placed.def $(SDC_telesto_wau) $(SDC_SHARED) $(TOP_VIEWS) $(TOP_SCRIPTS) $(TOP_CTS_SCRIPTS) \
	  -- $(MAKE) --no-print-directory run-cts-telesto_wau

# Routing takes the partitions' pattern rule, since the top adds no hook there. The final step
# merges the partitions' layouts into the GDS and writes no views.
TOP_FINAL_SCRIPTS := flow/telesto_wau/config.mk $(wildcard flow/telesto_wau/grade_$(GRADE).mk) flow/telesto_wau/layer_rc.tcl flow/common/final_report.tcl \
  flow/common/run_figures.py
TOP_GDS := $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/final.gds)

final-telesto_wau: eco-telesto_wau $(addprefix final-,$(PARTITIONS))
	$(STAMP) $(BUILD)/telesto_wau/.stamp/final $(BUILD)/telesto_wau/final.gds "$(GRADE) $(FLOW_DONT_USE)" \
	  $(GRADE_TCL) $(call flow_results,telesto_wau)/5_4_eco.odb $(SDC_telesto_wau) $(TOP_FINAL_SCRIPTS) $(TOP_GDS) \
	  -- $(MAKE) --no-print-directory run-final-telesto_wau

run-final-telesto_wau:
	$(call finish_from_eco,telesto_wau)
	$(call orfs,telesto_wau) do-gds
	# The flow's own final DEF leaves out the routing blockages over the chip's network tracks, so
	# the final DEF is written again from the database with them.
	rm -f $(call flow_results,telesto_wau)/6_final.odb.def
	$(call orfs,telesto_wau) 6_final.odb.def
	cp $(call flow_results,telesto_wau)/scan_chains.txt $(BUILD)/telesto_wau/
	cp $(call flow_results,telesto_wau)/6_final.odb.def $(BUILD)/telesto_wau/final.def
	cp $(call flow_results,telesto_wau)/6_final.v $(BUILD)/telesto_wau/final.v
	cp $(call flow_results,telesto_wau)/6_final.gds $(BUILD)/telesto_wau/final.gds
	$(call orfs,telesto_wau) run RUN_SCRIPT=$(CURDIR)/flow/common/final_report.tcl RUN_LOG_NAME_STEM=7_final_report
	mkdir -p $(BUILD)/telesto_wau/reports
	cp $(call flow_reports,telesto_wau)/final_timing.rpt $(BUILD)/telesto_wau/reports/
	$(PYTHON) flow/common/cell_counts.py $(BUILD)/telesto_wau/final.v > $(BUILD)/telesto_wau/final_counts.txt
	$(PYTHON) flow/common/run_figures.py --logs $(call flow_logs,telesto_wau) --reports $(call flow_reports,telesto_wau) \
	  --counts $(BUILD)/telesto_wau/final_counts.txt | tee $(BUILD)/telesto_wau/reports/figures.txt

# Whole sign-off of the top. Its levels check reads the partitions' own whole runs, so those
# must have run on the same layouts first. Only one whole sign-off may run on the machine at a time.
signoff-telesto_wau: final-telesto_wau
	$(SIGNOFF) run signoff/telesto_wau$(GRADE_SUFFIX).toml --out $(SIGNOFF_OUT)/telesto_wau_full

# Floorplan and scan checks of a placed level
check-floorplan-wau_bank check-floorplan-wau_query: check-floorplan-%: place-%
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/check_floorplan.py --level $* --def $(BUILD)/$*/placed.def

check-floorplan-telesto_wau: place-telesto_wau
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/check_floorplan.py --level telesto_wau --def $(BUILD)/telesto_wau/placed.def \
	  $(foreach level,$(PARTITIONS),--lef $(BUILD)/$(level)/abstract/$(level).lef)
	$(PYTHON) scripts/feed_points.py --check --def $(BUILD)/telesto_wau/floorplan.def --config signoff/telesto_wau.shared.toml
	sed '0,/"M9", [0-9.]*/s//"M9", 999.0/' signoff/telesto_wau.shared.toml > $(BUILD)/feed_points_bad.toml
	! $(PYTHON) scripts/feed_points.py --check --def $(BUILD)/telesto_wau/floorplan.def \
	  --config $(BUILD)/feed_points_bad.toml > $(BUILD)/feed_points_bad.txt
	grep -q "^FAIL feed points: .* not as in" $(BUILD)/feed_points_bad.txt
	echo "check-floorplan-telesto_wau: a moved feed point is caught"

# The check must catch every fault planted in its bad case
check-floorplan-bad:
	! FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/check_floorplan.py --level wau_bank --def tests/cases/floorplan_bad.def \
	  > $(BUILD)/floorplan_bad.txt
	cat $(BUILD)/floorplan_bad.txt
	for fault in "FAIL utilization" "FAIL keep-outs: halo of u_sram_lo0" "FAIL pin sides" "FAIL pin layers" \
	  "FAIL lane alignment" "FAIL macro orientation: u_sram_hi0" "FAIL routing layers: signal ports" \
	  "FAIL scan chains: chain 1:" "FAIL scan chains: chain 2 runs" "FAIL scan chains: chain 3 forks"; do \
	  grep -q "$$fault" $(BUILD)/floorplan_bad.txt || { echo "check-floorplan-bad: '$$fault' not caught"; exit 1; }; \
	done
	echo "check-floorplan-bad: every planted fault caught"

.PHONY: floorplan-telesto_wau place-telesto_wau run-place-telesto_wau cts-telesto_wau final-telesto_wau \
  run-final-telesto_wau signoff-telesto_wau check-floorplan-telesto_wau \
  check-floorplan-wau_bank check-floorplan-wau_query check-floorplan-bad
