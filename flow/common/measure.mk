# Measurements of the targets that the sign-off command does not take, and flat timing

MEASURE ?= $(BUILD)/measure
# Constraints of every level
CONSTRAINTS_DIR ?= constraints
LEVELS := $(PARTITIONS) telesto_wau
CORNER_TAG_slow := SS
CORNER_TAG_typical := TT
CORNER_TAG_fast := FF
MEASURE_CORNERS := slow typical fast

# The routed DEF where one exists, else the placed one
level_def = $(firstword $(wildcard $(BUILD)/$(1)/final.def) $(BUILD)/$(1)/placed.def)

# Extracted parasitics of each level. The flow's own by default; point these at a sign-off run's
# parasitics folder to time on those instead.
SPEF_wau_bank ?= $(call flow_results,wau_bank)/6_final.spef
SPEF_wau_query ?= $(call flow_results,wau_query)/6_final.spef
SPEF_telesto_wau ?= $(call flow_results,telesto_wau)/6_final.spef

# Views by level and corner
PARTITION_LEFS := $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/abstract/$(level).lef)
level_lefs = $(TECH_LEF) $(CELL_LEFS) $(if $(filter telesto_wau,$(1)),$(PARTITION_LEFS),$(call macro_lefs,$(1)))
level_libs = $(call cell_libs,$(CORNER_TAG_$(2))) $(if $(filter telesto_wau,$(1)), \
  $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/abstract/$(level)_$(2).lib), $(call macro_libs,$(1)))
OPENROAD_MEASURE := openroad -no_init -threads 2 -exit

.PHONY: measure measure-bad flat-timing $(foreach level,$(PARTITIONS),measure-utilization-$(level)) \
  $(foreach level,$(LEVELS),measure-slvt-$(level) measure-ir-$(level) measure-spares-$(level)) measure-spares-draw \
  measure-channels measure-tracks measure-ir measure-query-legs frame-check

measure: $(foreach level,$(PARTITIONS),measure-utilization-$(level) measure-memory-clocks-$(level)) \
  $(foreach level,$(LEVELS),measure-slvt-$(level) measure-spares-$(level)) measure-spares-draw \
  measure-channels measure-tracks measure-ir measure-query-legs

# A measure whose miss stands in signoff/pending under the given row name, which ends in the speed
# grade: the target fails if the measure fails without that row, and if it passes with the row
# still listed. A row of the other grade is never read.
define listed_measure
	@if $(2); then \
	  if grep -q '^$(1)[[:space:]]' signoff/pending; then \
	    echo "$(1): the measure passes, so its row in signoff/pending must go"; exit 1; \
	  fi; \
	  echo "$(1): PASS"; \
	elif grep -q '^$(1)[[:space:]]' signoff/pending; then \
	  echo "$(1): FAIL, a listed miss (signoff/pending)"; \
	else \
	  echo "$(1): FAIL, and not listed in signoff/pending"; exit 1; \
	fi
endef

# Utilization and SLVT share
$(foreach level,$(PARTITIONS),measure-utilization-$(level)): measure-utilization-%:
	$(call listed_measure,utilization-$*-$(GRADE),$(PYTHON) scripts/measure_utilization.py --level $* \
	  --def $(call level_def,$*) $(addprefix --lef ,$(CELL_LEFS) $(call macro_lefs,$*)))

$(foreach level,$(LEVELS),measure-slvt-$(level)): measure-slvt-%:
	$(PYTHON) scripts/measure_slvt.py --level $* --def $(call level_def,$*)

# Spare cells: their spread over the standard cells, and their tied inputs and open outputs
spare_lefs = $(addprefix --lef ,$(call level_lefs,$(1)))

$(foreach level,$(LEVELS),measure-spares-$(level)): measure-spares-%:
	$(PYTHON) scripts/measure_spares.py --level $* --def $(call level_def,$*) $(call spare_lefs,$*)

# The top after a change of ECO 2's size at the APB slave: its spares by kind, taken nearest the
# slave's cells first
SPARES_DRAW := inv=6 nand2=9 nor2=8 aoi21=7 ao22=7 xor2=1 buf=2 flop=2

measure-spares-draw:
	$(PYTHON) scripts/measure_spares.py --level telesto_wau --def $(call level_def,telesto_wau) \
	  $(call spare_lefs,telesto_wau) --draw-near u_apb $(addprefix --draw ,$(SPARES_DRAW))

# The top's legs of the query partition's stream ports, against the partition's west budgets
query_legs = LEGS_GRADE=$(GRADE) LEGS_DEF=$(call level_def,telesto_wau) LEGS_SDC=$(CONSTRAINTS_DIR)/telesto_wau.func.sdc \
  LEGS_LEFS="$(call level_lefs,telesto_wau)" LEGS_LIBS="$(call level_libs,telesto_wau,slow)" \
  LEGS_SPEF=$(if $(wildcard $(BUILD)/telesto_wau/final.def),$(wildcard $(SPEF_telesto_wau))) PLATFORM_DIR=$(PLATFORM_DIR)

measure-query-legs:
	mkdir -p $(MEASURE)
	$(query_legs) $(OPENROAD_MEASURE) scripts/query_legs.tcl > $(MEASURE)/query_legs.log 2>&1 || \
	  { grep -E '^(PASS|FAIL|query legs)' $(MEASURE)/query_legs.log || tail -5 $(MEASURE)/query_legs.log; exit 1; }
	grep -E '^(PASS|FAIL|query legs)' $(MEASURE)/query_legs.log

# Channels and network tracks of the top
measure-channels:
	$(PYTHON) scripts/measure_channels.py --def $(call level_def,telesto_wau) $(addprefix --lef ,$(PARTITION_LEFS))

measure-tracks:
	$(PYTHON) scripts/measure_network_tracks.py --def $(call level_def,telesto_wau) --tech-lef $(TECH_LEF)

# IR drop of each level and of both levels together, at the power of each level's whole sign-off
# run. The partitions come first, because the top draws their power through its own grid.
measure_ir = MEASURE_LEVEL=$(1) MEASURE_DEF=$(call level_def,$(1)) MEASURE_LEFS="$(call level_lefs,$(1))" \
  MEASURE_LIMITS=signoff/$(1)$(GRADE_SUFFIX).limits.toml MEASURE_POWER=$(SIGNOFF_OUT)/$(1)_full/power/instances.tsv \
  PLATFORM_DIR=$(PLATFORM_DIR) MEASURE_OUT=$(or $(2),$(MEASURE)/ir_$(1).txt)

$(foreach level,$(PARTITIONS),measure-ir-$(level)): measure-ir-%:
	mkdir -p $(MEASURE)
	$(call measure_ir,$*) $(OPENROAD_MEASURE) scripts/measure_ir_drop.tcl > $(MEASURE)/ir_$*.log 2>&1 || \
	  { grep -E '^(PASS|FAIL|ir drop)' $(MEASURE)/ir_$*.log || tail -5 $(MEASURE)/ir_$*.log; exit 1; }
	grep -E '^(PASS|FAIL|ir drop)' $(MEASURE)/ir_$*.log

measure-ir-telesto_wau: $(foreach level,$(PARTITIONS),measure-ir-$(level))
	$(PYTHON) scripts/measure_ir_total.py --write-sources signoff/telesto_wau.shared.toml $(MEASURE)/top_sources.txt
	$(call measure_ir,telesto_wau) MEASURE_SOURCES=$(MEASURE)/top_sources.txt \
	  MEASURE_BLOCK_RESULTS="$(foreach level,$(PARTITIONS),$(MEASURE)/ir_$(level).txt)" \
	  MEASURE_LAYER_RC=flow/telesto_wau/layer_rc.tcl \
	  $(OPENROAD_MEASURE) scripts/measure_ir_drop.tcl > $(MEASURE)/ir_telesto_wau.log 2>&1 || \
	  { grep -E '^(PASS|FAIL|ir drop)' $(MEASURE)/ir_telesto_wau.log || tail -5 $(MEASURE)/ir_telesto_wau.log; exit 1; }
	grep -E '^(PASS|FAIL|ir drop)' $(MEASURE)/ir_telesto_wau.log

measure-ir: measure-ir-telesto_wau
	$(PYTHON) scripts/measure_ir_total.py --top $(MEASURE)/ir_telesto_wau.txt \
	  $(foreach level,$(PARTITIONS),--partition $(MEASURE)/ir_$(level).txt) \
	  --top-limits signoff/telesto_wau$(GRADE_SUFFIX).limits.toml --partition-limits signoff/wau_bank$(GRADE_SUFFIX).limits.toml

# Every measurement must fail on its bad input.
BAD_BANK := tests/cases/measure_bank_bad.def
expect_fail = ! $(1) > $(MEASURE)/bad.txt 2>&1; cat $(MEASURE)/bad.txt; \
  for line in $(2); do grep -q "$$line" $(MEASURE)/bad.txt || { echo "measure-bad: '$$line' not seen"; exit 1; }; done

measure-bad:
	mkdir -p $(MEASURE)
	$(call expect_fail,$(call memclk_run,wau_bank,slow,0),"more than 0 ps" "FAIL memory clocks wau_bank slow")
	$(call expect_fail,$(PYTHON) scripts/measure_utilization.py --level wau_bank --def $(BAD_BANK) \
	  $(addprefix --lef ,$(CELL_LEFS) $(call macro_lefs,wau_bank)),"FAIL utilization wau_bank: 45.5%")
	$(call expect_fail,$(PYTHON) scripts/measure_slvt.py --level wau_bank --def $(BAD_BANK),"FAIL slvt wau_bank: 66.7%")
	$(call expect_fail,$(PYTHON) scripts/measure_channels.py --def tests/cases/measure_channels_bad.def \
	  --lef tests/cases/measure_partitions.lef,"FAIL channels column$(comma) u_s0_region to u_bank0: 13.00" \
	  "FAIL channels u_bank2 to u_bank3: 14.00" "FAIL channels south edge under u_bank0: 13.00")
	$(PYTHON) scripts/measure_channels.py --def tests/cases/measure_channels_good.def --lef tests/cases/measure_partitions.lef
	$(call expect_fail,$(PYTHON) scripts/measure_network_tracks.py --def tests/cases/measure_tracks_bad.def \
	  --tech-lef $(TECH_LEF),"FAIL network tracks blocked: 1 tracks" "FAIL network tracks wires: 2 signal shapes")
	$(PYTHON) scripts/measure_network_tracks.py --def tests/cases/measure_tracks_good.def --tech-lef $(TECH_LEF)
	$(call expect_fail,$(call measure_ir,wau_bank,$(MEASURE)/ir_bad.txt) \
	  MEASURE_SOURCES=tests/cases/measure_ir_one_source.txt $(OPENROAD_MEASURE) scripts/measure_ir_drop.tcl, \
	  "FAIL ir drop wau_bank VDD" "FAIL ir drop wau_bank VSS")
	$(call expect_fail,$(query_legs) LEGS_BUDGET_IN=10 LEGS_BUDGET_OUT=10 $(OPENROAD_MEASURE) scripts/query_legs.tcl, \
	  "FAIL query legs $(GRADE) in" "FAIL query legs $(GRADE) out")
	$(PYTHON) scripts/measure_spares.py --level wau_bank --def $(call level_def,wau_bank) $(call spare_lefs,wau_bank)
	for fault in cluster input output; do \
	  $(PYTHON) scripts/spares_bad_def.py --def $(call level_def,wau_bank) $(call spare_lefs,wau_bank) \
	    --fault $$fault --out $(MEASURE)/spares_bad_$$fault.def; \
	done
	$(call expect_fail,$(PYTHON) scripts/measure_spares.py --level wau_bank --def $(MEASURE)/spares_bad_cluster.def \
	  $(call spare_lefs,wau_bank),"FAIL spares wau_bank: distance")
	$(call expect_fail,$(PYTHON) scripts/measure_spares.py --level wau_bank --def $(MEASURE)/spares_bad_input.def \
	  $(call spare_lefs,wau_bank),"FAIL spares wau_bank: floating input")
	$(call expect_fail,$(PYTHON) scripts/measure_spares.py --level wau_bank --def $(MEASURE)/spares_bad_output.def \
	  $(call spare_lefs,wau_bank),"FAIL spares wau_bank: connected output")
	$(call expect_fail,$(PYTHON) scripts/measure_spares.py --level wau_bank --def $(call level_def,wau_bank) \
	  $(call spare_lefs,wau_bank) --draw-near u_queue $(addprefix --draw ,$(SPARES_DRAW)),"FAIL spares wau_bank: distance")
	$(call expect_fail,$(PYTHON) scripts/measure_spares.py --level wau_bank --def $(call level_def,wau_bank) \
	  $(call spare_lefs,wau_bank) --draw-near u_apb $(addprefix --draw ,$(SPARES_DRAW)),"no placed cell of u_apb")
	echo "measure-bad: every bad input failed as expected"

# Gated memory clocks of each partition: arrival at the memory clock pins against the registers,
# the gates' enable setup at the slow corner, and hold at the gates and memory inputs at both
MEMCLK_MAX_OFFSET_PS ?= 25
MEMCLK_MIN_SETUP_PS ?= 10
MEMCLK_MIN_HOLD_PS ?= 5
memclk_run = MEMCLK_LEVEL=$(1) MEMCLK_CORNER=$(2) MEMCLK_SDC=$(CONSTRAINTS_DIR)/$(1).func.sdc \
  MEMCLK_LIBS="$(call cell_libs,$(CORNER_TAG_$(2))) $(call macro_libs,$(1))" \
  MEMCLK_NETLIST=$(BUILD)/$(1)/final.v MEMCLK_SPEF=$(SPEF_$(1)) \
  MEMCLK_MAX_OFFSET_PS=$(if $(3),$(3),$(MEMCLK_MAX_OFFSET_PS)) MEMCLK_MIN_SETUP_PS=$(MEMCLK_MIN_SETUP_PS) \
  MEMCLK_MIN_HOLD_PS=$(MEMCLK_MIN_HOLD_PS) sta -no_init -no_splash -threads 2 -exit scripts/memory_clocks.tcl

$(foreach level,$(PARTITIONS),measure-memory-clocks-$(level)): measure-memory-clocks-%:
	mkdir -p $(MEASURE)
	status=0; $(foreach corner,slow fast, \
	  $(call memclk_run,$*,$(corner)) > $(MEASURE)/memory_clocks_$*_$(corner).log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|registers|memory inputs|u_)' $(MEASURE)/memory_clocks_$*_$(corner).log || \
	    { tail -3 $(MEASURE)/memory_clocks_$*_$(corner).log; status=1; };) exit $$status

# Flat timing of both levels, one session per corner and mode. FLAT_TRIAL=1 runs on what exists
# (placed netlists, missing parasitics) and says so.
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_NETLIST_STAGE ?= final
FLAT_NETLISTS = $(foreach level,telesto_wau $(PARTITIONS),$(BUILD)/$(level)/$(FLAT_NETLIST_STAGE).v)

flat_run = FLAT_GRADE=$(GRADE) FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_SDC=$(CONSTRAINTS_DIR)/telesto_wau.$(2).sdc \
  FLAT_NETLISTS="$(FLAT_NETLISTS)" FLAT_TRIAL=$(FLAT_TRIAL) \
  FLAT_LIBS="$(call cell_libs,$(CORNER_TAG_$(1))) $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_128x64.lib" \
  FLAT_SPEF_telesto_wau=$(SPEF_telesto_wau) FLAT_SPEF_wau_bank=$(SPEF_wau_bank) FLAT_SPEF_wau_query=$(SPEF_wau_query) \
  sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl

flat-timing:
	mkdir -p $(MEASURE)
	status=0; broken=0; $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES), \
	  $(call flat_run,$(corner),$(mode)) > $(MEASURE)/flat_$(mode)_$(corner).log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|note:|flat timing|worst|  )' $(MEASURE)/flat_$(mode)_$(corner).log | sed -n '1,60p'; \
	  grep -qE '^(PASS|FAIL) flat timing' $(MEASURE)/flat_$(mode)_$(corner).log || \
	    { tail -3 $(MEASURE)/flat_$(mode)_$(corner).log; status=1; broken=1; };)) \
	misses=$$(grep -h '^FAIL flat timing' $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(MEASURE)/flat_$(mode)_$(corner).log)) | cut -d: -f1 | sort -u | tr '\n' ';' || true); \
	if grep -q '^flat-timing-hold-$(GRADE)[[:space:]]' signoff/pending; then \
	  if [ $$status = 0 ]; then echo "flat-timing-hold-$(GRADE): flat timing passes, so its row in signoff/pending must go"; exit 1; fi; \
	  others=$$(echo "$$misses" | tr ';' '\n' | grep -v -e '^$$' -e '^FAIL flat timing $(GRADE) func fast hold$$' -e '^FAIL flat timing $(GRADE) shift fast hold$$' || true); \
	  if [ $$broken = 0 ] && [ -z "$$others" ]; then echo "flat-timing-hold-$(GRADE): FAIL, a listed miss (signoff/pending)"; exit 0; fi; \
	fi; exit $$status

# Outline, pins, pin order and abstracts of every level, and the top's partition places and rows,
# against an earlier release's build folder. The top's DEF may lie elsewhere in it.
FRAME_REF_TOP ?= $(FRAME_REF)/telesto_wau/final.def

# The partitions' GDS, abstract LEF and Liberty views against an earlier build's (FRAME_REF)
.PHONY: views-check
views-check:
	@test -n "$(FRAME_REF)" || { echo "views-check: FRAME_REF names no earlier build folder"; exit 1; }
	status=0; for level in $(PARTITIONS); do \
	  $(PYTHON) scripts/compare_views.py --level $$level --old $(FRAME_REF) --new $(BUILD) || status=1; \
	done; exit $$status

frame-check:
	@test -n "$(FRAME_REF)" || { echo "frame-check: FRAME_REF names no earlier build folder"; exit 1; }
	status=0; for level in $(PARTITIONS); do \
	  $(PYTHON) scripts/compare_frame.py --level $$level --old-def $(FRAME_REF)/$$level/final.def \
	    --new-def $(BUILD)/$$level/final.def --old-lef $(FRAME_REF)/$$level/abstract/$$level.lef \
	    --new-lef $(BUILD)/$$level/abstract/$$level.lef || status=1; \
	done; \
	$(PYTHON) scripts/compare_frame.py --level telesto_wau --old-def $(FRAME_REF_TOP) \
	  --new-def $(BUILD)/telesto_wau/final.def || status=1; exit $$status

# Repair cells by origin, by the paths they serve and by master, and the worst endpoints' slack
# after global routing against the sign-off's extraction. The correlation reads the level's whole
# sign-off run under $(SIGNOFF_OUT).
CENSUS_DEF_wau_query := --def $(BUILD)/wau_query/final.def
.PHONY: $(foreach level,$(LEVELS),repair-census-$(level) timing-correlation-$(level))

$(foreach level,$(LEVELS),repair-census-$(level)): repair-census-%:
	mkdir -p $(MEASURE)
	$(PYTHON) scripts/repair_census.py --level $* --netlist $(BUILD)/$*/final.v --synth $(BUILD)/$*/synth.v \
	  $(CENSUS_DEF_$*) $(addprefix --lef ,$(call level_lefs,$*)) --csv $(MEASURE)/census_$*.csv \
	  | tee $(MEASURE)/census_$*.txt

$(foreach level,$(LEVELS),timing-correlation-$(level)): timing-correlation-%:
	mkdir -p $(MEASURE)
	PLATFORM_DIR=$(PLATFORM_DIR) CORRELATION_LEVEL=$* \
	CORRELATION_GLOBAL_ROUTE_ODB=$(call flow_results,$*)/5_1_grt.odb \
	CORRELATION_FINAL_ODB=$(call flow_results,$*)/6_final.odb CORRELATION_SDC=$(CONSTRAINTS_DIR)/$*.func.sdc \
	CORRELATION_SLOW_LIBS="$(call level_libs,$*,slow)" CORRELATION_FAST_LIBS="$(call level_libs,$*,fast)" \
	CORRELATION_SLOW_SPEF=$(SIGNOFF_OUT)/$*_full/parasitics/SS.spef \
	CORRELATION_FAST_SPEF=$(SIGNOFF_OUT)/$*_full/parasitics/FF.spef \
	CORRELATION_SIGNOFF_SLOW=$(SIGNOFF_OUT)/$*_full/timing/func/SS \
	CORRELATION_SIGNOFF_FAST=$(SIGNOFF_OUT)/$*_full/timing/func/FF CORRELATION_OUT=$(MEASURE)/correlation_$*.txt \
	$(OPENROAD_EXE) -no_init -threads 4 -exit scripts/timing_correlation.tcl > $(MEASURE)/correlation_$*.log 2>&1 \
	  || { tail -5 $(MEASURE)/correlation_$*.log; exit 1; }
	cat $(MEASURE)/correlation_$*.txt
