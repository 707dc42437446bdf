# Tool commands of the implementation flow, included by the top-level Makefile

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck

# Place and route
# The stock flow runs on laypnr, which takes OpenROAD's commands and variables.
export OPENROAD_EXE := $(LAYPNR)
# Timing ECO of the routed database, on the router's own post-route repair
ROUTE_ECO_SCRIPT := tools/route_eco.tcl
# The top's hold repair after global routing, with the router's own option against padding
GLOBAL_ROUTE_HOLD_SCRIPT := tools/global_route_hold.tcl
export GLOBAL_ROUTE_HOLD_TCL := $(CURDIR)/$(GLOBAL_ROUTE_HOLD_SCRIPT)

# Synthesis
# The script takes its inputs from the environment. The stages folder guides equivalence.
# A level with black boxes reads port stubs of them in place of their folders, because gatesyn
# writes a black box read from its RTL with the module's default parameters (OUT-019), which
# laypnr refuses (STA-0171).
synth_sources = $(if $(BLACKBOX_$(1)),$$($(PYTHON) tools/box_stubs.py --gatesyn $(GATESYN) \
  $(addprefix --box ,$(BLACKBOX_$(1))) --out $(BUILD)/$(1)/boxes $(RTL_$(1))),$(RTL_$(1)))

define synth_recipe
	rm -rf $(BUILD)/$(1)/stages $(BUILD)/$(1)/boxes && mkdir -p $(BUILD)/$(1)
	sources="$(call synth_sources,$(1))" && \
	DESIGN_NAME=$(1) SYNTH_OUT_DIR=$(BUILD)/$(1) NUM_CORES=$(NUM_CORES) \
	SYNTH_SOURCES="$$sources" SYNTH_SDC=$(SDC_$(1)) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_CELL_LIBS="$(SYNTH_CELL_LIBS)" SYNTH_MACRO_LIBS="$(call macro_libs,$(1))" \
	TECH_LEF=$(TECH_LEF) SC_LEF="$(CELL_LEFS)" SYNTH_MACRO_LEFS="$(call macro_lefs,$(1))" \
	SYNTH_DONT_USE="$(call synth_dont_use,$(1))" SYNTH_BLACKBOXES="$(BLACKBOX_$(1))" \
	$(GATESYN) tools/synth.tcl > $(BUILD)/$(1)/synth.log 2>&1 || { tail -30 $(BUILD)/$(1)/synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(BUILD)/$(1)/synth.log || true
	! grep "OUT-019" $(BUILD)/$(1)/synth.log
	# gatesyn only warns on a constraint line that it cannot run (SDC-002), such as the stop of a
	# constraint file that finds no speed grade, so any such line fails synthesis here.
	! grep "SDC-002" $(BUILD)/$(1)/synth.log
endef

# Flop masters that synthesis must not use: DFFHQx4 has no scan twin, scan flops come later
# by the swap, and there are no falling-edge flops. The asynchronous DFFASRHQN serves the
# synchronizers, the local reset registers and nothing else, since it has no scan twin.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
synth_dont_use = $(SYNTH_DONT_USE)

# Equivalence of the placed netlist with the RTL
# The scan outputs come off both sides and scan_en is held at 0, so the proof covers
# the functional paths through every swapped flop. A level with black boxes is compared with the
# boxes at their pins, from the same port stubs that its synthesis read. With two clocks the
# control rule is off, so glitches on clocks and resets are not looked for.
EQUIV_CLOCKS_telesto_wau := clk pclk
EQUIV_BUDGET_S ?= 900
comma := ,
empty :=
space := $(empty) $(empty)

define equiv_recipe
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	sources="$(call synth_sources,$(1))" && \
	$(GATESYN) ref --top $(1) $(foreach lib,$(SYNTH_CELL_LIBS) $(call macro_libs,$(1)),--lib $(lib)) \
	  $(addprefix --blackbox ,$(BLACKBOX_$(1))) --remove-port scan_out -o $(EQUIV_DIR)/in/ref.v $$sources \
	  > $(EQUIV_DIR)/ref.log 2>&1
	$(PYTHON) tools/strip_ports.py --port scan_out --remove-cells 'TAPCELL_*' \
	  $(BUILD)/$(1)/placed.v $(EQUIV_DIR)/in/net.v
	cp -r $(BUILD)/$(1)/stages $(EQUIV_DIR)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SYNTH_CELL_LIBS) $(call macro_libs,$(1))))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(or $(EQUIV_CLOCKS_$(1)),clk),'$(clock)'))]" \
	  $(if $(word 2,$(EQUIV_CLOCKS_$(1))),"control_rule: off") \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "budget_wall_s: $(EQUIV_BUDGET_S)" \
	  "report_json: equiv_report.json" \
	  "log_file: equiv.log" > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQCHECK) --config job.yaml > equiv.out 2>&1; \
	  status=$$?; tail -5 equiv.out; \
	  if [ $$status -ne 0 ]; then echo "equivalence of $(1): FAIL (exit $$status)"; exit 1; fi; \
	  echo "equivalence of $(1): PASS"
endef

# Presence of the implementation tools, for CI
.PHONY: check-tools
check-tools:
	@for tool in $(GATESYN) $(LAYPNR) $(EQCHECK); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Simulation checks: scan shift of a placed netlist, four-state reset check
# ----------------------------------------------------------------------------

POPPY ?= poppy
SIM_THREADS ?= 2

# $(1) work folder, $(2) top, $(3) macros to define, $(4) include folders, $(5) sources,
# $(6) cell libraries (their modules are never tops). The exit status is kept in sim.status,
# so that the caller can show the bench's own lines before it fails.
define sim_recipe
	mkdir -p $(1)
	cd $(1) && $(POPPY) sim -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	  --timescale 1ns/1ps --top $(2) $(addprefix +define+,$(3)) $(addprefix -I ,$(abspath $(4))) \
	  $(abspath $(5)) $(addprefix -v ,$(abspath $(6))) > sim.log 2>&1 \
	  && echo 0 > sim.status || echo $$? > sim.status
endef

# Workload VCD of the RTL for the clock-gate activity table. $(1) work folder, $(2) bench top,
# $(3) sources, $(4) plusargs. Arrays are dumped too, since many registers are arrays.
define activity_recipe
	rm -rf $(1) && mkdir -p $(1)
	$(POPPY) sim -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps \
	  --top $(2) $(3) -v $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  -vcd $(1)/workload.vcd +vcd_arrays $(4) > $(1)/sim.log 2>&1
	tail -1 $(1)/sim.log | grep -qx "BENCH PASS" || { tail -5 $(1)/sim.log; exit 1; }
endef
