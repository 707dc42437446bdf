# ECO 2 on the routed unit top: frame-stall status bit and ID revision 3, in metal only

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-src run-eco-src

# Patched copy of the RTL, testbench, constraints and the checks that read them
eco-src:
	$(STAMP) $(ECO)/.stamp/src $(ECO_SRC)/rtl/top/wau_apb.sv "" \
	  $(RTL_telesto_wau) tb/wau_tb.sv tests/xcheck/xcheck_tb.sv constraints/telesto_wau.func.sdc \
	  constraints/telesto_wau.shift.sdc $(shell find tests/formal -type f) \
	  $(ECO_PATCHES) \
	  -- $(MAKE) --no-print-directory run-eco-src

run-eco-src:
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb constraints $(ECO_SRC)/
	cp -r tests/xcheck tests/formal $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --fuzz=0 --no-backup-if-mismatch < $$patch; done

# Patched RTL synthesized again, as the reference of the ECO's equivalence
ECO_RTL := $(patsubst rtl/top/%,$(ECO_SRC)/rtl/top/%,$(RTL_telesto_wau))

.PHONY: eco-synth
eco-synth: eco-src
	$(STAMP) $(ECO)/.stamp/synth $(ECO)/telesto_wau/synth.v "$(call synth_dont_use,telesto_wau) $(BLACKBOX_telesto_wau)" \
	  $(ECO_RTL) $(SDC_telesto_wau) $(SDC_SHARED) tools/synth.tcl tools/tools.mk \
	  -- $(MAKE) --no-print-directory run-synth-telesto_wau BUILD=$(ECO) RTL_telesto_wau="$(ECO_RTL)"

# Formal proofs on the patched copy, the frame stall flag's among them, with the tasks that must fail
.PHONY: eco-formal
eco-formal: eco-src
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f tests/formal/formal.mk SHELL=/bin/bash \
	  BUILD=$(abspath $(ECO)) formal formal-bad

# The ECO on the routed top: a variant of the top's flow that starts from its final DEF. The
# layout script writes only the touched nets' routing, which goes into a copy of the start DEF.
ECO_TOP := $(ECO)/telesto_wau
ECO_SDC := $(ECO_SRC)/constraints/telesto_wau.func.sdc
eco_results = $(call flow_work,telesto_wau)/results/asap7/telesto_wau/eco
eco_reports = $(call flow_work,telesto_wau)/reports/asap7/telesto_wau/eco
eco_logs = $(call flow_work,telesto_wau)/logs/asap7/telesto_wau/eco

.PHONY: eco-layout run-eco-layout
eco-layout: eco-synth final-telesto_wau
	$(STAMP) $(ECO)/.stamp/layout $(ECO_TOP)/final.gds "$(FLOW_DONT_USE)" \
	  $(BUILD)/telesto_wau/final.def $(ECO_SDC) \
	  $(BUILD)/telesto_wau/scan_chains.txt eco/eco.mk eco/eco_layout.tcl eco/eco_db.tcl eco/eco_sdc.tcl \
	  eco/splice_nets.py eco/scan_chains.py flow/telesto_wau/config.mk $(TOP_FINAL_SCRIPTS) $(TOP_GDS) \
	  -- $(MAKE) --no-print-directory run-eco-layout

run-eco-layout:
	rm -rf $(eco_results) $(eco_reports) $(eco_logs) && mkdir -p $(eco_results) $(ECO_TOP)/reports
	cp $(BUILD)/telesto_wau/final.def $(eco_results)/6_0_start.def
	cp $(ECO_SDC) $(eco_results)/6_0_start.sdc
	$(call orfs,telesto_wau) FLOW_VARIANT=eco ECO_START_DEF=$(eco_results)/6_0_start.def \
	  ECO_CHAINS=$(CURDIR)/$(BUILD)/telesto_wau/scan_chains.txt \
	  run RUN_SCRIPT=$(CURDIR)/eco/eco_layout.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(PYTHON) eco/splice_nets.py --start $(eco_results)/6_0_start.def --routed $(eco_results)/6_0_eco_routed.def \
	  --nets $(eco_results)/eco_nets.txt --out $(eco_results)/6_0_eco.def
	$(call orfs,telesto_wau) FLOW_VARIANT=eco ECO_DEF=$(eco_results)/6_0_eco.def \
	  run RUN_SCRIPT=$(CURDIR)/eco/eco_db.tcl RUN_LOG_NAME_STEM=6_0_eco_db
	$(call orfs,telesto_wau) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/eco/eco_sdc.tcl RUN_LOG_NAME_STEM=6_0_eco_sdc
	cp $(eco_results)/5_route.sdc $(eco_results)/6_1_fill.sdc
	$(call orfs,telesto_wau) FLOW_VARIANT=eco do-6_final.sdc do-6_report
	$(call orfs,telesto_wau) FLOW_VARIANT=eco do-gds
	$(call orfs,telesto_wau) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/common/final_report.tcl RUN_LOG_NAME_STEM=7_final_report
	$(PYTHON) eco/scan_chains.py $(BUILD)/telesto_wau/scan_chains.txt $(eco_results)/eco_chains.txt $(ECO_TOP)/scan_chains.txt
	# The final DEF is written again from the database with the network tracks' blockages, as the top's is
	rm -f $(eco_results)/6_final.odb.def
	$(call orfs,telesto_wau) FLOW_VARIANT=eco 6_final.odb.def
	cp $(eco_results)/6_final.odb.def $(ECO_TOP)/final.def
	cp $(eco_results)/6_final.v $(ECO_TOP)/final.v
	cp $(eco_results)/6_final.odb $(ECO_TOP)/final.odb
	cp $(eco_results)/6_0_start.def $(ECO_TOP)/start.def
	cp $(eco_reports)/eco_figures.txt $(eco_reports)/eco_spares.txt $(eco_reports)/eco_spares_left.txt \
	  $(eco_reports)/final_timing.rpt $(ECO_TOP)/reports/
	$(PYTHON) flow/common/cell_counts.py $(ECO_TOP)/final.v > $(ECO_TOP)/final_counts.txt
	ln -sfn ../wau_bank $(ECO)/wau_bank
	ln -sfn ../wau_query $(ECO)/wau_query
	cp $(eco_results)/6_final.gds $(ECO_TOP)/final.gds

# Whole sign-off of the ECO
.PHONY: signoff-eco eco-checks
signoff-eco: eco-layout
	$(SIGNOFF) run signoff/telesto_wau_eco.toml --out $(SIGNOFF_OUT)/telesto_wau_eco_full

# The project's own checks on the ECO layout and the patched RTL: scan shift through every chain,
# the four-state reset check, the measurements, flat timing and the formal proofs. They run in the
# ECO's folder, where the partitions are the base ones and the top's sign-off power is the ECO's.
# The top's spare measure counts the spares that the ECO used as logic, which needs spares near it.
ECO_CHECK_VARS := BUILD=$(ECO) RTL_telesto_wau="$(ECO_RTL)" CONSTRAINTS_DIR=$(ECO_SRC)/constraints \
  XCHECK_BENCH=$(ECO_SRC)/tests/xcheck/xcheck_tb.sv \
  SPEF_telesto_wau=$(eco_results)/6_final.spef SPEF_wau_bank=$(call flow_results,wau_bank)/6_final.spef \
  SPEF_wau_query=$(call flow_results,wau_query)/6_final.spef \
  SPARES_USED_telesto_wau=$(ECO_TOP)/reports/eco_spares.txt

eco-checks: eco-layout
	mkdir -p $(ECO)/signoff
	ln -sfn ../../signoff/wau_bank_full $(ECO)/signoff/wau_bank_full
	ln -sfn ../../signoff/wau_query_full $(ECO)/signoff/wau_query_full
	ln -sfn ../../signoff/telesto_wau_eco_full $(ECO)/signoff/telesto_wau_full
	$(MAKE) --no-print-directory run-scan-sim-telesto_wau xcheck $(ECO_CHECK_VARS)
	$(MAKE) -k --no-print-directory $(filter-out measure-spares-telesto_wau,$(MEASURES)) flat-timing \
	  eco-spares-left $(ECO_CHECK_VARS)
	$(MAKE) --no-print-directory eco-formal

# The spares left at the top after the ECO, against the spare plan's distance bar. The ECO took
# 42 spares from the clusters round the APB slave and leaves none of some kinds within the bar
# there: that miss stands in signoff/pending as eco-spares, with its figure and cause. The target
# fails if the measure fails without that row, and if it passes with the row still listed. It runs
# with ECO_CHECK_VARS on make's command line, from eco-checks.
.PHONY: eco-spares-left
eco-spares-left:
	@if $(MAKE) --no-print-directory measure-spares-telesto_wau; then \
	  if grep -q '^eco-spares[[:space:]]' signoff/pending; then \
	    echo "eco-spares: the measure passes, so its row in signoff/pending must go"; exit 1; \
	  fi; \
	elif grep -q '^eco-spares[[:space:]]' signoff/pending; then \
	  echo "eco-spares: FAIL, a listed miss (signoff/pending)"; \
	else \
	  echo "eco-spares: FAIL, and not listed in signoff/pending"; exit 1; \
	fi

# Hand-off views of the ECO's top, written like the base levels' from the ECO's folder, where the
# flow's results of the top are the ECO variant's
.PHONY: eco-handoff
eco-handoff: eco-layout
	mkdir -p $(ECO)/flow/telesto_wau/results/asap7/telesto_wau
	ln -sfn $(eco_results) $(ECO)/flow/telesto_wau/results/asap7/telesto_wau/base
	ln -sfn $(call flow_work,wau_bank) $(ECO)/flow/wau_bank
	ln -sfn $(call flow_work,wau_query) $(ECO)/flow/wau_query
	$(MAKE) --no-print-directory handoff-views BUILD=$(ECO) CONSTRAINTS_DIR=$(ECO_SRC)/constraints

# Picture of the ECO's top, with the spares that it used framed
.PHONY: picture-eco
picture-eco: eco-layout
	$(MAKE) --no-print-directory picture PICTURE_DEF=$(ECO_TOP)/final.def PICTURE_OUT=$(BUILD)/picture/layout_eco.png \
	  PICTURE_ARGS="--highlight-file $(ECO_TOP)/reports/eco_spares.txt --highlight-label 'spares used by ECO 2'"
