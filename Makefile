# Telesto-WAU implementation: synthesis and the partition flows

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
# Every flow run takes the same thread count, so that its results repeat exactly
override NUM_CORES := 8
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_OUT = $(BUILD)/signoff

# Speed grades. The grade's file sets the period of clk for the constraints, the flow and the
# design files, and each grade is laid out in a build tree of its own: 1.125 GHz in build, 1.25 GHz
# in build/1g25. Its sign-off configurations are signoff/LEVEL$(GRADE_SUFFIX).toml.
GRADES := 1g125 1g25
GRADE ?= 1g125
GRADE_TCL := constraints/grades/$(GRADE).tcl
ifeq ($(wildcard $(GRADE_TCL)),)
$(error no speed grade $(GRADE): $(GRADE_TCL) is missing)
endif
export WAU_GRADE := $(GRADE)
export WAU_GRADE_TCL := $(CURDIR)/$(GRADE_TCL)
BUILD := $(if $(filter 1g125,$(GRADE)),build,build/$(GRADE))
GRADE_SUFFIX := $(if $(filter 1g125,$(GRADE)),,_$(GRADE))
PARTITIONS := wau_bank wau_query
STAMP := flow/common/stamp.sh

# Sources, the package first
RTL_COMMON := rtl/common/wau_pkg.sv $(filter-out rtl/common/wau_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
RTL_wau_bank := $(RTL_COMMON) $(sort $(wildcard rtl/bank/*.sv))
RTL_wau_query := $(RTL_COMMON) $(sort $(wildcard rtl/query/*.sv))
RTL_telesto_wau := $(RTL_COMMON) $(sort $(wildcard rtl/top/*.sv) $(wildcard rtl/bank/*.sv) $(wildcard rtl/query/*.sv))

# The top is synthesized with its partitions as black boxes, which the top flow places as hard blocks
BLACKBOX_telesto_wau := wau_bank wau_query

# Constraints of the functional mode, which the flow reads
SDC_wau_bank ?= constraints/wau_bank.func.sdc
SDC_wau_query ?= constraints/wau_query.func.sdc
SDC_telesto_wau ?= constraints/telesto_wau.func.sdc
SDC_SHARED := $(sort $(wildcard constraints/common/*.tcl))

# Kit macros of each partition
MACRO_wau_bank := fakeram_256x128
MACRO_wau_query := fakeregfile_128x64
MACRO_COUNT_wau_bank := 4
MACRO_COUNT_wau_query := 1

# Slow-corner standard cells in the three Vt flavours, LVT first
cell_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib))
SYNTH_CELL_LIBS := $(call cell_libs,SS)
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
macro_libs = $(addprefix $(LIB_DIR)/,$(addsuffix .lib,$(MACRO_$(1))))
macro_lefs = $(addprefix $(LEF_DIR)/,$(addsuffix .lef,$(MACRO_$(1))))

# Cells that the layout steps must not add. Scan flops are allowed, so that repair can size them.
# The kit's weak cells (xp and x1p) stay out as the platform has them, except the HB delay cells,
# which hold repair then takes in place of strong buffers (HB1xp67 has 80% of a BUFx2's area).
FLOW_DONT_USE := *x1p*_ASAP7* A*xp*_ASAP7* O*xp*_ASAP7* N*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* \
  X*xp*_ASAP7* HAxp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQN*

include tools/tools.mk
include flow/common/checks.mk

# Flow scripts by the stage that reads them
FLOORPLAN_SCRIPTS := flow/common/settings.mk flow/common/outline.tcl flow/common/geometry.tcl \
  flow/common/supply.tcl flow/common/pins.tcl flow/common/macros.tcl flow/common/tapcell.tcl \
  flow/common/pdn.tcl flow/common/supply_pins.tcl flow/common/scan_common.tcl \
  flow/common/scan_swap.tcl
PLACE_SCRIPTS := flow/common/settings.mk flow/common/scan_common.tcl flow/common/scan_stitch.tcl \
  flow/common/feedthroughs.tcl flow/common/placed.tcl flow/common/cell_counts.py \
  flow/common/global_place_post.tcl flow/common/memory_gates.tcl flow/common/spares.tcl
CTS_SCRIPTS := flow/common/settings.mk flow/common/clock_tree_pre.tcl flow/common/clock_tree_post.tcl \
  flow/common/scan_common.tcl flow/common/scan_leaf_order.tcl
ROUTE_SCRIPTS := flow/common/settings.mk
ROUTE_SCRIPTS_telesto_wau := $(GLOBAL_ROUTE_HOLD_SCRIPT)
ECO_SCRIPTS := flow/common/settings.mk flow/common/frame_record.tcl flow/common/vt_recover.tcl $(ROUTE_ECO_SCRIPT)
FINAL_SCRIPTS := flow/common/settings.mk flow/common/abstract.tcl flow/common/final_report.tcl \
  flow/common/run_figures.py

# Each level's own hook scripts and settings, which every layout stage counts among its inputs, with
# the settings of this grade alone (flow/LEVEL/grade_GRADE.mk, where the grade has any)
level_scripts = $(sort $(wildcard flow/$(1)/*.tcl flow/$(1)/*.py flow/$(1)/grade_$(GRADE).mk) \
  $(filter-out flow/$(1)/grade_%.mk,$(wildcard flow/$(1)/*.mk)))

# Work folders of the stock flow. Its stages run one after the other even under make -j, since a
# call may name several stages that read each other's results.
flow_work = $(CURDIR)/$(BUILD)/flow/$(1)
flow_results = $(call flow_work,$(1))/results/asap7/$(1)/base
flow_reports = $(call flow_work,$(1))/reports/asap7/$(1)/base
flow_logs = $(call flow_work,$(1))/logs/asap7/$(1)/base

orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(call flow_work,$(1)) \
  BUILD_DIR=$(CURDIR)/$(BUILD) \
  SDC_FILE=$(abspath $(SDC_$(1))) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(BUILD)/$(1)/synth.v \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"

.PHONY: all ci-flow

all: $(addprefix place-,$(PARTITIONS))

# CI: the bank through global placement, its checks, then equivalence, at a fixed thread count
# so that runs repeat exactly
ci-flow:
	$(MAKE) --no-print-directory synth-wau_bank place-wau_bank check-wau_bank equiv-wau_bank NUM_CORES=8

# Synthesis
synth-%:
	$(STAMP) $(BUILD)/$*/.stamp/synth $(BUILD)/$*/synth.v "$(GRADE) $(call synth_dont_use,$*) $(BLACKBOX_$*)" \
	  $(RTL_$*) $(GRADE_TCL) $(SDC_$*) $(SDC_SHARED) tools/synth.tcl tools/tools.mk \
	  -- $(MAKE) --no-print-directory run-synth-$*

run-synth-%:
	$(call synth_recipe,$*)
	$(PYTHON) flow/common/cell_counts.py $(BUILD)/$*/synth.v | tee $(BUILD)/$*/synth_counts.txt

# Floorplan, macros, taps, power grid and the scan swap
floorplan-%: synth-%
	$(STAMP) $(BUILD)/$*/.stamp/floorplan $(BUILD)/$*/floorplan.def "$(GRADE) $(FLOW_DONT_USE)" \
	  $(GRADE_TCL) $(BUILD)/$*/synth.v $(SDC_$*) $(SDC_SHARED) $(call level_scripts,$*) $(FLOORPLAN_SCRIPTS) \
	  -- $(MAKE) --no-print-directory run-floorplan-$*

run-floorplan-%:
	$(call orfs,$*) clean_floorplan clean_place
	$(call orfs,$*) do-yosys do-1_synth do-floorplan
	$(call orfs,$*) 2_floorplan.odb.def
	cp $(call flow_results,$*)/2_floorplan.odb.def $(BUILD)/$*/floorplan.def

# Timing-driven global placement, scan stitch, repair, and the placed reports
place-%: floorplan-%
	$(STAMP) $(BUILD)/$*/.stamp/place $(BUILD)/$*/placed.def "$(GRADE) $(FLOW_DONT_USE)" \
	  $(GRADE_TCL) $(BUILD)/$*/floorplan.def $(SDC_$*) $(SDC_SHARED) $(call level_scripts,$*) $(PLACE_SCRIPTS) \
	  -- $(MAKE) --no-print-directory run-place-$*

run-place-%:
	$(call orfs,$*) clean_place
	$(call orfs,$*) do-place do-3_6_place_repair_timing
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/common/placed.tcl RUN_LOG_NAME_STEM=3_7_placed
	mkdir -p $(BUILD)/$*/reports
	cp $(addprefix $(call flow_results,$*)/,placed.odb placed.def placed.v scan_chains.txt) $(BUILD)/$*/
	cp $(call flow_reports,$*)/placed_timing.rpt $(BUILD)/$*/reports/
	$(PYTHON) flow/common/cell_counts.py $(BUILD)/$*/placed.v > $(BUILD)/$*/placed_counts.txt
	head -3 $(BUILD)/$*/reports/placed_timing.rpt

# CI checks on the placed design
check-%: place-%
	$(PYTHON) flow/common/check_placed.py --reports $(call flow_reports,$*) \
	  --log $(call flow_logs,$*)/3_7_placed.log --macros $(MACRO_COUNT_$*)

# Clock tree, then timing repair against it and legalization. The tree starts from the
# placed database with the scan chains and the repair of the placed step.
cts-%: place-%
	$(STAMP) $(BUILD)/$*/.stamp/cts $(call flow_results,$*)/4_cts.odb "$(GRADE) $(FLOW_DONT_USE)" \
	  $(GRADE_TCL) $(BUILD)/$*/placed.def $(SDC_$*) $(SDC_SHARED) $(call level_scripts,$*) $(CTS_SCRIPTS) \
	  -- $(MAKE) --no-print-directory run-cts-$*

run-cts-%:
	$(call orfs,$*) clean_cts
	cp $(BUILD)/$*/placed.odb $(call flow_results,$*)/3_place.odb
	cp $(SDC_$*) $(call flow_results,$*)/3_place.sdc
	$(call orfs,$*) do-cts

# Global route with repair, antenna repair, detailed route and fill cells
route-%: cts-%
	$(STAMP) $(BUILD)/$*/.stamp/route $(call flow_results,$*)/5_route.odb "$(GRADE) $(FLOW_DONT_USE)" \
	  $(GRADE_TCL) $(call flow_results,$*)/4_cts.odb $(call level_scripts,$*) $(ROUTE_SCRIPTS) $(ROUTE_SCRIPTS_$*) \
	  -- $(MAKE) --no-print-directory run-route-$*

run-route-%:
	$(call orfs,$*) clean_route
	$(call orfs,$*) do-route

# Timing ECO on the routed database: repair on extracted parasitics, incremental routing and
# fillers again. The final stage starts from its database.
eco-%: route-%
	$(STAMP) $(BUILD)/$*/.stamp/eco $(call flow_results,$*)/5_4_eco.odb "$(GRADE) $(FLOW_DONT_USE)" \
	  $(GRADE_TCL) $(call flow_results,$*)/5_route.odb $(SDC_$*) $(SDC_SHARED) $(call level_scripts,$*) $(ECO_SCRIPTS) \
	  -- $(MAKE) --no-print-directory run-eco-$*

run-eco-%:
	rm -f $(call flow_results,$*)/5_4_eco.odb $(call flow_results,$*)/5_4_eco.sdc
	/usr/bin/time -a -o $(call flow_logs,$*)/5_4_eco.log -f 'Elapsed time: %E[h:]min:sec.' \
	  $(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/$(ROUTE_ECO_SCRIPT) RUN_LOG_NAME_STEM=5_4_eco
	grep -E "FLW-740[26]" $(call flow_logs,$*)/5_4_eco.log

# The ECO's frame check must see a moved and a resized clock buffer
eco-frame-bad-%: eco-%
	FRAME_ODB=$(call flow_results,$*)/5_4_eco.odb $(OPENROAD_EXE) -no_init -exit tests/cases/eco_frame_bad.tcl \
	  2>&1 | tee $(BUILD)/$*/eco_frame_bad.log | grep -E "FLW-7404|eco-frame-bad"
	grep -q "^eco-frame-bad: a moved and a resized clock buffer caught" $(BUILD)/$*/eco_frame_bad.log

# The stock finish from the ECO's database in place of its fill step
define finish_from_eco
	$(call orfs,$(1)) clean_finish
	cp $(call flow_results,$(1))/5_4_eco.odb $(call flow_results,$(1))/6_1_fill.odb
	cp $(call flow_results,$(1))/5_4_eco.sdc $(call flow_results,$(1))/6_1_fill.sdc
	cp $(call flow_results,$(1))/5_4_eco.sdc $(call flow_results,$(1))/6_final.sdc
	$(call orfs,$(1)) do-6_report elapsed
endef

# Final database, extraction, GDS, the hand-over files, the views and the run's figures
final-%: eco-%
	$(STAMP) $(BUILD)/$*/.stamp/final $(BUILD)/$*/final.gds "$(GRADE) $(FLOW_DONT_USE)" \
	  $(GRADE_TCL) $(call flow_results,$*)/5_4_eco.odb $(SDC_$*) $(call level_scripts,$*) $(FINAL_SCRIPTS) \
	  -- $(MAKE) --no-print-directory run-final-$*

run-final-%:
	$(call finish_from_eco,$*)
	cp $(call flow_results,$*)/scan_chains.txt $(BUILD)/$*/scan_chains.txt
	$(call orfs,$*) do-gds
	cp $(call flow_results,$*)/6_final.def $(BUILD)/$*/final.def
	cp $(call flow_results,$*)/6_final.v $(BUILD)/$*/final.v
	cp $(call flow_results,$*)/6_final.gds $(BUILD)/$*/final.gds
	$(MAKE) --no-print-directory run-abstract-$*
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/common/final_report.tcl RUN_LOG_NAME_STEM=7_final_report
	mkdir -p $(BUILD)/$*/reports
	cp $(call flow_reports,$*)/final_timing.rpt $(BUILD)/$*/reports/
	$(PYTHON) flow/common/cell_counts.py $(BUILD)/$*/final.v > $(BUILD)/$*/final_counts.txt
	$(PYTHON) flow/common/run_figures.py --logs $(call flow_logs,$*) --reports $(call flow_reports,$*) \
	  --counts $(BUILD)/$*/final_counts.txt | tee $(BUILD)/$*/reports/figures.txt

# Partition views for the top: LEF and one Liberty view per corner, each corner in its own session
abstract-%: final-%
	@ls $(BUILD)/$*/abstract/$*.lef $(BUILD)/$*/abstract/$*_{slow,typical,fast}.lib

run-abstract-%:
	mkdir -p $(BUILD)/$*/abstract
	for corner in WC TC BC; do \
	  $(call orfs,$*) CORNER=$$corner run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=8_abstract_$$corner; \
	done
	cp $(call flow_results,$*)/$*.lef $(call flow_results,$*)/$*_{slow,typical,fast}.lib $(BUILD)/$*/abstract/

# Whole sign-off of a routed partition
signoff-%: final-%
	$(SIGNOFF) run signoff/$*$(GRADE_SUFFIX).toml --out $(SIGNOFF_OUT)/$*_full

# Equivalence of the last netlist of the flow with the RTL
equiv-%: EQUIV_DIR = $(realpath $(BUILD))/$*/equiv
equiv-%: place-%
	$(call equiv_recipe,$*)

# Clock-gate activity of a level on the workload: flops behind each gate and the gate's enable
# duty, then the ungated registers by how seldom they load. ACTIVITY_NETLIST=synth takes the
# synthesized netlist where the level has not been routed.
ACTIVITY_DIR := $(BUILD)/activity
ACTIVITY_NETLIST ?= final
UNIT_BENCH_SOURCES := $(RTL_telesto_wau) sim/fakeram_256x128.sv sim/fakeregfile_128x64.sv tb/wau_tb.sv
ACTIVITY_BENCH_wau_bank := wau_bank_tb
ACTIVITY_BENCH_wau_query := wau_tb
ACTIVITY_BENCH_telesto_wau := wau_tb
ACTIVITY_SOURCES_wau_bank := $(RTL_wau_bank) sim/fakeram_256x128.sv tests/bank/wau_bank_tb.sv
ACTIVITY_SOURCES_wau_query := $(UNIT_BENCH_SOURCES)
ACTIVITY_SOURCES_telesto_wau := $(UNIT_BENCH_SOURCES)
ACTIVITY_SCOPE_wau_bank := wau_bank_tb.dut
ACTIVITY_SCOPE_wau_query := wau_tb.dut.u_query
ACTIVITY_SCOPE_telesto_wau := wau_tb.dut

.PHONY: $(addprefix gate-activity-,$(PARTITIONS) telesto_wau)
$(addprefix gate-activity-,$(PARTITIONS) telesto_wau): gate-activity-%:
	$(call activity_recipe,$(ACTIVITY_DIR)/$*,$(ACTIVITY_BENCH_$*),$(ACTIVITY_SOURCES_$*),+test=workload)
	$(PYTHON) scripts/gate_activity.py --vcd $(ACTIVITY_DIR)/$*/workload.vcd \
	  --netlist $(BUILD)/$*/$(ACTIVITY_NETLIST).v --scope $(ACTIVITY_SCOPE_$*) | tee $(ACTIVITY_DIR)/$*.txt

# Unit top flow, kept beside the partitions' targets
-include flow/telesto_wau/top.mk
include flow/common/measure.mk
include flow/common/path_classes.mk
include flow/common/picture.mk
include tests/formal/formal.mk

LEVELS := $(PARTITIONS) telesto_wau

# Hand-off views of every level
include flow/common/handoff.mk
include flow/common/docs.mk

.PHONY: signoff signoff-grade $(addprefix layouts-,$(GRADES))

# Both grades: every level of each from the RTL to GDS, side by side, then each grade's sign-off
signoff: $(addprefix layouts-,$(GRADES))
	$(MAKE) --no-print-directory GRADE=1g125 signoff-grade
	$(MAKE) --no-print-directory GRADE=1g25 signoff-grade

$(addprefix layouts-,$(GRADES)): layouts-%:
	$(MAKE) --no-print-directory GRADE=$* $(addprefix final-,$(LEVELS))

# One grade: the whole sign-off of each level, one after the other, then the project's own checks
# and measurements
signoff-grade: $(addprefix final-,$(LEVELS))
	$(MAKE) --no-print-directory signoff-wau_bank
	$(MAKE) --no-print-directory signoff-wau_query
	$(MAKE) --no-print-directory signoff-telesto_wau
	$(MAKE) --no-print-directory $(addprefix run-scan-sim-,$(SCAN_LEVELS)) xcheck strobe-check
	$(MAKE) -k --no-print-directory measure flat-timing
