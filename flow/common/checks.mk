# Scan shift simulation and four-state reset check

SCAN_LEVELS := wau_bank wau_query telesto_wau
SCAN_SIM := $(BUILD)/scan_sim
XCHECK_DIR := $(BUILD)/xcheck

# The kit ships behavioural models of its RVT cells only. The preparation script maps the
# LVT and SLVT cells of the netlist onto them.
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS := $(addprefix $(CELL_MODEL_DIR)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
  OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v) $(CELL_MODEL_DIR)/empty.v

MACRO_MODELS_wau_bank := sim/fakeram_256x128.sv
MACRO_MODELS_wau_query := sim/fakeregfile_128x64.sv
MACRO_MODELS_telesto_wau := $(MACRO_MODELS_wau_bank) $(MACRO_MODELS_wau_query)
LEVEL_DEFINE_wau_bank := LEVEL_WAU_BANK
LEVEL_DEFINE_wau_query := LEVEL_WAU_QUERY
LEVEL_DEFINE_telesto_wau := LEVEL_TELESTO_WAU

# The routed netlist is used when it is at least as new as the chain file. Every placement
# rewrites the chain file, and an older routed netlist need not match it. A chain file that was
# regrouped after the clock tree takes the routed netlist whatever the file times say, because
# the placed netlist keeps the old order and a copy of the release can leave the routed netlist
# a little older than its chain file.
scan_routed = $(shell grep -qs 'Written after the clock tree' $(BUILD)/$(1)/scan_chains.txt && echo regrouped; \
  test -f $(BUILD)/$(1)/final.v && ! test $(BUILD)/$(1)/final.v -ot $(BUILD)/$(1)/scan_chains.txt && echo newer)
scan_netlist = $(if $(call scan_routed,$(1)),$(BUILD)/$(1)/final.v,$(BUILD)/$(1)/placed.v)

# The unit top links its partitions' netlists below its own. Each partition instance takes
# its chains from the given scan_in bit up, and the top's chain file numbers its own chains
# by the remaining bits.
SCAN_INSTANCES := u_bank0:wau_bank:0 u_bank1:wau_bank:4 u_bank2:wau_bank:8 u_bank3:wau_bank:12 \
  u_query:wau_query:16
scan_links_telesto_wau = $(foreach level,wau_bank wau_query, \
  --block $(level):$(call scan_netlist,$(level)):$(BUILD)/$(level)/scan_chains.txt) \
  $(addprefix --instance ,$(SCAN_INSTANCES))

# Bad inputs: the chain that is broken, the chain that is stretched past the limit and the chain
# whose middle flop trades places in the chain file with the flop two positions on
SCAN_BROKEN_CHAIN_wau_bank := 1
SCAN_BROKEN_CHAIN_wau_query := 1
SCAN_BROKEN_CHAIN_telesto_wau := 28
SCAN_LONG_CHAIN_wau_bank := 0
SCAN_LONG_CHAIN_wau_query := 0
SCAN_LONG_CHAIN_telesto_wau := 36
SCAN_SWAPPED_CHAIN_wau_bank := 2
SCAN_SWAPPED_CHAIN_wau_query := 2
SCAN_SWAPPED_CHAIN_telesto_wau := 36
scan_middle = $(shell awk -v chain=$(SCAN_SWAPPED_CHAIN_$(1)) '$$1 == chain { count++ } \
  END { print int(count / 2) }' $(BUILD)/$(1)/scan_chains.txt)

# $(1) work folder, $(2) summary name. Shows the bench's lines, then fails on a bad exit
# status or when the summary does not report every check passed.
define sim_verdict
	grep -E '^($(2):|chain [0-9]+:|FAIL |note:|APB read|rst_n low)' $(1)/sim.log || true
	status=$$(cat $(1)/sim.status); if [ "$$status" != 0 ]; then \
	  tail -20 $(1)/sim.log; echo "$(2): simulation failed (exit $$status)"; exit 1; fi
	grep -qE '^$(2): [0-9]+ passed, 0 failed$$' $(1)/sim.log || \
	  { echo "$(2): no passing summary in $(1)/sim.log"; exit 1; }
endef

# $(1) level, $(2) work folder, $(3) extra options of the preparation script, $(4) chain file
# of the level if not the built one
define scan_sim_run
	rm -rf $(2) && mkdir -p $(2)
	$(PYTHON) scripts/scan_prepare.py --netlist $(call scan_netlist,$(1)) \
	  --chains $(or $(4),$(BUILD)/$(1)/scan_chains.txt) $(scan_links_$(1)) --out $(2) $(3)
	$(call sim_recipe,$(2),scan_tb,$(LEVEL_DEFINE_$(1)),$(2),tests/scan/scan_tb.sv $(2)/netlist.v \
	  $(MACRO_MODELS_$(1)),$(CELL_MODELS))
endef

.PHONY: $(foreach level,$(SCAN_LEVELS),scan-sim-$(level) run-scan-sim-$(level) \
  scan-sim-bad-$(level) run-scan-sim-bad-$(level)) xcheck xcheck-bad

# Scan shift of a placed or routed level. The top also needs its partitions' routed netlists.
$(addprefix scan-sim-,$(SCAN_LEVELS)): scan-sim-%: place-%
	$(MAKE) --no-print-directory run-scan-sim-$*

scan-sim-telesto_wau scan-sim-bad-telesto_wau: $(addprefix final-,wau_bank wau_query)

$(addprefix run-scan-sim-,$(SCAN_LEVELS)): run-scan-sim-%:
	$(call scan_sim_run,$*,$(SCAN_SIM)/$*)
	$(call sim_verdict,$(SCAN_SIM)/$*,scan shift)
	@echo "scan-shift-$*-$(GRADE): PASS"

# The shift simulation must fail on the broken chain alone when one of its flops is skipped,
# the preparation must refuse a chain of 501 flops, and the simulation must fail on the order of
# the swapped chain alone, from its middle position.
$(addprefix scan-sim-bad-,$(SCAN_LEVELS)): scan-sim-bad-%: place-%
	$(MAKE) --no-print-directory run-scan-sim-bad-$*

$(addprefix run-scan-sim-bad-,$(SCAN_LEVELS)): run-scan-sim-bad-%:
	$(call scan_sim_run,$*,$(SCAN_SIM)/$*_bad,--break-chain $(SCAN_BROKEN_CHAIN_$*))
	grep -E '^(scan shift:|chain [0-9]+:)' $(SCAN_SIM)/$*_bad/sim.log
	test "$$(cat $(SCAN_SIM)/$*_bad/sim.status)" != 0
	grep -qE '^chain $(SCAN_BROKEN_CHAIN_$*): [0-9]+ flops: FAIL' $(SCAN_SIM)/$*_bad/sim.log
	grep -qE '^scan shift: [0-9]+ passed, 1 failed$$' $(SCAN_SIM)/$*_bad/sim.log
	awk -v chain=$(SCAN_LONG_CHAIN_$*) '!/^#/ && $$1 == chain { last = $$2 } { print } \
	  END { for (position = last + 1; position <= 500; position++) print chain, position, "extra_" position }' \
	  $(BUILD)/$*/scan_chains.txt > $(SCAN_SIM)/$*_bad/long_chains.txt
	! $(PYTHON) scripts/scan_prepare.py --netlist $(call scan_netlist,$*) $(scan_links_$*) \
	  --chains $(SCAN_SIM)/$*_bad/long_chains.txt --out $(SCAN_SIM)/$*_bad/long > $(SCAN_SIM)/$*_bad/long.txt
	cat $(SCAN_SIM)/$*_bad/long.txt
	grep -q 'FAIL chain $(SCAN_LONG_CHAIN_$*) has 501 flops, above the limit of 500' $(SCAN_SIM)/$*_bad/long.txt
	awk -v chain=$(SCAN_SWAPPED_CHAIN_$*) -v first=$(call scan_middle,$*) \
	  '$$1 == chain && $$2 == first { $$2 = first + 2; print; next } \
	  $$1 == chain && $$2 == first + 2 { $$2 = first } { print }' \
	  $(BUILD)/$*/scan_chains.txt > $(SCAN_SIM)/$*_bad/swapped_chains.txt
	$(call scan_sim_run,$*,$(SCAN_SIM)/$*_bad/swapped,,$(SCAN_SIM)/$*_bad/swapped_chains.txt)
	grep -E '^(scan shift:|chain [0-9]+: .*FAIL)' $(SCAN_SIM)/$*_bad/swapped/sim.log
	test "$$(cat $(SCAN_SIM)/$*_bad/swapped/sim.status)" != 0
	first=$(call scan_middle,$*); \
	  line="^chain $(SCAN_SWAPPED_CHAIN_$*): [0-9]+ flops: FAIL, out of order from position $$first"; \
	  grep -qE "$$line \(.* acts as position $$((first + 2))\)$$" $(SCAN_SIM)/$*_bad/swapped/sim.log
	grep -qE '^scan shift: [0-9]+ passed, 1 failed$$' $(SCAN_SIM)/$*_bad/swapped/sim.log
	echo "scan-sim-bad-$*: broken chain, long chain and swapped flops caught"

# Four-state reset check of the RTL top. The clock gate wrapper instantiates the kit's ICG
# cell, whose model is taken from the kit.
XCHECK_SOURCES = $(RTL_telesto_wau) sim/fakeram_256x128.sv sim/fakeregfile_128x64.sv tests/xcheck/xcheck_tb.sv
XCHECK_CELLS := $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v

xcheck:
	rm -rf $(XCHECK_DIR)/rtl
	$(call sim_recipe,$(XCHECK_DIR)/rtl,xcheck_tb,,,$(XCHECK_SOURCES),$(XCHECK_CELLS))
	$(call sim_verdict,$(XCHECK_DIR)/rtl,xcheck)

# The check must fail on a copy of the RTL whose ingest phase register has no reset
XCHECK_BAD_SOURCE := rtl/top/wau_ingest.sv
XCHECK_BAD_REGISTER := phase_q

xcheck-bad:
	rm -rf $(XCHECK_DIR)/bad
	$(PYTHON) scripts/xcheck_mutant.py --source $(XCHECK_BAD_SOURCE) --register $(XCHECK_BAD_REGISTER) \
	  --out $(XCHECK_DIR)/bad/$(notdir $(XCHECK_BAD_SOURCE))
	$(call sim_recipe,$(XCHECK_DIR)/bad,xcheck_tb,,,$(filter-out $(XCHECK_BAD_SOURCE),$(XCHECK_SOURCES)) \
	  $(XCHECK_DIR)/bad/$(notdir $(XCHECK_BAD_SOURCE)),$(XCHECK_CELLS))
	grep -E '^(xcheck:|FAIL )' $(XCHECK_DIR)/bad/sim.log
	test "$$(cat $(XCHECK_DIR)/bad/sim.status)" != 0
	grep -q '^FAIL s_row_tready: unknown' $(XCHECK_DIR)/bad/sim.log
	echo "xcheck-bad: missing reset of $(XCHECK_BAD_REGISTER) caught"

# The bench of a core reset in the cycle after a row is taken, in four states on the RTL and on
# a copy whose ingest input register keeps its valid bit through reset. That copy must fail, since
# the row taken before rst_n then comes back as a build of its own.
TLAST_RESET_DIR := $(BUILD)/tlast_reset
TLAST_RESET_SOURCES = $(RTL_telesto_wau) sim/fakeram_256x128.sv sim/fakeregfile_128x64.sv \
  tests/tlast_reset/tlast_reset_tb.sv
TLAST_RESET_BAD_SOURCE := rtl/top/wau_ingest.sv
TLAST_RESET_BAD_REGISTER := in_valid_q

.PHONY: tlast-reset-bad
tlast-reset-bad:
	rm -rf $(TLAST_RESET_DIR)
	$(call sim_recipe,$(TLAST_RESET_DIR)/rtl,tlast_reset_tb,,,$(TLAST_RESET_SOURCES),$(XCHECK_CELLS))
	grep -E '^(tlast_reset:|ERROR|BENCH)' $(TLAST_RESET_DIR)/rtl/sim.log
	test "$$(cat $(TLAST_RESET_DIR)/rtl/sim.status)" = 0
	grep -qx 'BENCH PASS' $(TLAST_RESET_DIR)/rtl/sim.log
	! grep -qE '^(ERROR|BENCH FAIL)' $(TLAST_RESET_DIR)/rtl/sim.log
	$(PYTHON) scripts/xcheck_mutant.py --source $(TLAST_RESET_BAD_SOURCE) --register $(TLAST_RESET_BAD_REGISTER) \
	  --out $(TLAST_RESET_DIR)/bad/$(notdir $(TLAST_RESET_BAD_SOURCE))
	$(call sim_recipe,$(TLAST_RESET_DIR)/bad,tlast_reset_tb,,,$(filter-out $(TLAST_RESET_BAD_SOURCE),\
	  $(TLAST_RESET_SOURCES)) $(TLAST_RESET_DIR)/bad/$(notdir $(TLAST_RESET_BAD_SOURCE)),$(XCHECK_CELLS))
	grep -E '^(tlast_reset:|ERROR|BENCH)' $(TLAST_RESET_DIR)/bad/sim.log | head -8
	grep -q '^BENCH FAIL' $(TLAST_RESET_DIR)/bad/sim.log
	grep -q 'frames taken with no row sent since the reset' $(TLAST_RESET_DIR)/bad/sim.log
	grep -q 'APB read of 008: 00000001' $(TLAST_RESET_DIR)/bad/sim.log
	echo "tlast-reset-bad: passes on the RTL, and the missing reset of $(TLAST_RESET_BAD_REGISTER) is caught"

# The APB slave's decoded access strobes, kept as named nets so that a change in the metal layers
# can tap them. Each must be present by name in the synthesized netlist and in the routed one (the
# placed one before routing).
STROBE_RTL := rtl/top/wau_apb.sv
STROBE_INSTANCE := u_apb
STROBES := read_ctrl read_status read_rows read_round_trip read_id \
  write_ctrl write_status write_round_trip
STROBE_NETLISTS = $(BUILD)/telesto_wau/synth.v \
  $(firstword $(wildcard $(BUILD)/telesto_wau/final.v) $(BUILD)/telesto_wau/placed.v)
STROBE_DIR := $(BUILD)/strobe_check
strobe_check = $(PYTHON) scripts/check_strobes.py --rtl $(STROBE_RTL) --instance $(STROBE_INSTANCE) \
  $(addprefix --strobe ,$(STROBES)) $(addprefix --netlist ,$(1))

.PHONY: strobe-check strobe-check-bad

strobe-check:
	$(call strobe_check,$(STROBE_NETLISTS))

# The check must fail on a copy of the synthesized netlist with one strobe renamed
STROBE_BAD := write_status

strobe-check-bad:
	rm -rf $(STROBE_DIR) && mkdir -p $(STROBE_DIR)
	sed 's/\\$(STROBE_INSTANCE)\.$(STROBE_BAD) /\\$(STROBE_INSTANCE).$(STROBE_BAD)_renamed /' \
	  $(BUILD)/telesto_wau/synth.v > $(STROBE_DIR)/synth.v
	! cmp -s $(BUILD)/telesto_wau/synth.v $(STROBE_DIR)/synth.v
	! $(call strobe_check,$(STROBE_DIR)/synth.v $(lastword $(STROBE_NETLISTS))) > $(STROBE_DIR)/bad.txt
	cat $(STROBE_DIR)/bad.txt
	grep -q '^FAIL strobes $(STROBE_DIR)/synth.v: $(STROBE_INSTANCE).$(STROBE_BAD) missing$$' $(STROBE_DIR)/bad.txt
	[ $$(grep -c '^FAIL' $(STROBE_DIR)/bad.txt) = 1 ]
	echo "strobe-check-bad: renamed strobe $(STROBE_BAD) caught"

# Speed grades: the design files against the grades' files, the check on a grade file with a wrong
# period, and the constraints' stop when no grade is read
.PHONY: grade-designs grade-designs-bad grade-sdc-bad
grade-designs:
	$(PYTHON) scripts/grade_designs.py --check

grade-designs-bad:
	mkdir -p $(BUILD)
	! $(PYTHON) scripts/grade_designs.py --check --grades tests/cases/grades_bad > $(BUILD)/grades_bad.txt
	cat $(BUILD)/grades_bad.txt
	grep -q "^FAIL design files: designs/wau_bank_1g25.json differs from grade 1g25" $(BUILD)/grades_bad.txt
	echo "grade-designs-bad: a wrong period caught"

grade-sdc-bad:
	for level in $(LEVELS); do \
	  ! echo "source constraints/$$level.func.sdc" | env -u WAU_GRADE_TCL tclsh > $(BUILD)/grade_sdc_$$level.txt 2>&1; \
	  grep -q "no speed grade: the period of clk is not set" $(BUILD)/grade_sdc_$$level.txt || \
	    { cat $(BUILD)/grade_sdc_$$level.txt; exit 1; }; \
	done
	for level in $(PARTITIONS); do \
	  ! echo "source constraints/$$level.shift.sdc" | env -u WAU_GRADE_TCL tclsh > $(BUILD)/grade_sdc_$$level.txt 2>&1; \
	  grep -q "no speed grade: the least input delays are not set" $(BUILD)/grade_sdc_$$level.txt || \
	    { cat $(BUILD)/grade_sdc_$$level.txt; exit 1; }; \
	done
	echo "grade-sdc-bad: every functional constraint file and the partitions' shift files stop without a speed grade"
