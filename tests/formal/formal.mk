# Formal proofs on the RTL

FORMAL_DIR := $(BUILD)/formal
SBY ?= sby

# SymbiYosys file of each proof, and its tasks that must fail
FORMAL_PROOFS := issue gather arrival apb
FORMAL_SBY_issue := record_bound
FORMAL_SBY_gather := lane_shadow
FORMAL_SBY_arrival := write_arrival
FORMAL_SBY_apb := stall_flag
FORMAL_BAD := issue.slow_bank gather.no_store arrival.two_banks arrival.early_arrival \
  apb.clear_wins apb.not_sticky apb.frame_clear_wins

# Checked copies are made from the RTL at every run. A patch whose context no longer matches
# the RTL is refused (no fuzz), and the run fails. The copy goes to standard output because
# patch will not write through the build symlink.
FORMAL_PATCH := patch --fuzz=0 --batch --quiet --no-backup-if-mismatch --reject-file=- --output=-

define formal_copy_issue
	$(FORMAL_PATCH) rtl/query/wau_issue.sv tests/formal/issue/wau_issue.patch > $(1)/wau_issue.sv
	cp tests/formal/issue/issue_env.sv $(1)/
endef

define formal_copy_gather
	$(FORMAL_PATCH) rtl/top/wau_gather.sv tests/formal/gather/wau_gather.patch > $(1)/wau_gather.sv
	$(FORMAL_PATCH) $(1)/wau_gather.sv tests/formal/gather/no_store.patch > $(1)/wau_gather_no_store.sv
	cp rtl/common/wau_pkg.sv $(1)/
endef

# the arrival checks go on top of the gather's checked copy
define formal_copy_arrival
	$(FORMAL_PATCH) rtl/top/wau_gather.sv tests/formal/gather/wau_gather.patch > $(1)/wau_gather_lanes.sv
	$(FORMAL_PATCH) $(1)/wau_gather_lanes.sv tests/formal/arrival/arrival.patch > $(1)/wau_gather.sv
	$(FORMAL_PATCH) $(1)/wau_gather.sv tests/formal/arrival/two_banks.patch > $(1)/wau_gather_two_banks.sv
	$(FORMAL_PATCH) $(1)/wau_gather.sv tests/formal/arrival/early_arrival.patch > $(1)/wau_gather_early_arrival.sv
	cp rtl/common/wau_pkg.sv $(1)/
endef

define formal_copy_apb
	$(FORMAL_PATCH) rtl/top/wau_apb.sv tests/formal/apb/wau_apb.patch > $(1)/wau_apb.sv
	$(FORMAL_PATCH) $(1)/wau_apb.sv tests/formal/apb/clear_wins.patch > $(1)/wau_apb_clear_wins.sv
	$(FORMAL_PATCH) $(1)/wau_apb.sv tests/formal/apb/not_sticky.patch > $(1)/wau_apb_not_sticky.sv
	$(FORMAL_PATCH) $(1)/wau_apb.sv tests/formal/apb/frame_clear_wins.patch > $(1)/wau_apb_frame_clear_wins.sv
	cp rtl/common/wau_pkg.sv rtl/common/wau_sync.sv $(1)/
endef

# $(1) proof, $(2) task, $(3) status the task must end with. An error, a time-out or an
# undecided proof ends with neither PASS nor FAIL.
define formal_run
	rm -rf $(FORMAL_DIR)/$(1)_$(2) && mkdir -p $(FORMAL_DIR)/$(1)_$(2)
	$(call formal_copy_$(1),$(FORMAL_DIR)/$(1)_$(2))
	cp tests/formal/$(1)/$(FORMAL_SBY_$(1)).sby $(FORMAL_DIR)/$(1)_$(2)/
	cd $(FORMAL_DIR)/$(1)_$(2) && $(SBY) -f $(FORMAL_SBY_$(1)).sby $(2) > sby.log 2>&1 || true
	status=$$(cat $(FORMAL_DIR)/$(1)_$(2)/$(FORMAL_SBY_$(1))_$(2)/status 2>/dev/null || echo MISSING); \
	  echo "formal $(1) $(2): $$status (must be $(3))"; \
	  if [ "$${status%% *}" != $(3) ]; then tail -15 $(FORMAL_DIR)/$(1)_$(2)/sby.log; exit 1; fi
endef

.PHONY: formal formal-bad $(addprefix formal-,$(FORMAL_PROOFS)) $(addprefix formal-bad-,$(FORMAL_BAD))

formal: $(addprefix formal-,$(FORMAL_PROOFS))

formal-bad: $(addprefix formal-bad-,$(FORMAL_BAD))

$(addprefix formal-,$(FORMAL_PROOFS)): formal-%:
	$(call formal_run,$*,proof,PASS)

$(addprefix formal-bad-,$(FORMAL_BAD)): formal-bad-%:
	$(call formal_run,$(basename $*),$(patsubst .%,%,$(suffix $*)),FAIL)
