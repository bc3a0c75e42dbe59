# Late kit update and the ECO's own checks

.PHONY: kit-eco kit-eco-bad check-banned check-banned-frozen check-banned-frozen-fails check-macros check-macros-bad

KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_ECO := build/kit_eco
KIT_ECO_BAD := build/kit_eco_bad
ECO_CHECKS := build/checks

# views that the ECO reads in place of the kit's
KIT_ECO_LOG := $(KIT_ECO)/kit_update.log
KIT_ECO_LIB := $(KIT_ECO)/lib/NLDM
KIT_ECO_RULES := $(KIT_ECO)/rcx_patterns.rules
KIT_ECO_SET_RC := $(KIT_ECO)/setRC.tcl

KIT_ECO_INPUTS := eco/kit_update.py eco/banned_cells.txt $(KIT_DIR)/rcx_patterns.rules $(KIT_DIR)/setRC.tcl \
  $(sort $(wildcard $(KIT_DIR)/lib/NLDM/*.lib*)) $(wildcard $(KIT_DIR)/lef/asap7_tech_*.lef)

# kit update
kit-eco: $(KIT_ECO_LOG)

$(KIT_ECO)/inputs.sha: FORCE
	$(call stamp,$(KIT_ECO_INPUTS))

$(KIT_ECO_LOG): $(KIT_ECO)/inputs.sha
	@echo "kit update: $(KIT_ECO)"
	set -o pipefail; python3 eco/kit_update.py $(KIT_ECO) 2>&1 | tee $@

# The update must fail on a banned name that the kit lacks and on rules without one layer's tables.
kit-eco-bad:
	@mkdir -p $(KIT_ECO_BAD)
	@echo "kit update: a banned name that no flavour ships, which must fail"
	@if python3 eco/kit_update.py $(KIT_ECO_BAD)/out --banned-extra BUFx1 > $(KIT_ECO_BAD)/banned_extra.log 2>&1; then \
	  echo "kit-eco-bad: the missing banned name was not caught"; exit 1; \
	fi
	@grep -m 4 -E '^kit update: FAIL banned cell BUFx1 is in no Liberty file of flavour' $(KIT_ECO_BAD)/banned_extra.log \
	  || { tail -5 $(KIT_ECO_BAD)/banned_extra.log; echo "kit-eco-bad: failed for another reason"; exit 1; }
	@echo "kit update: extraction rules without the M5 tables, which must fail"
	awk '/^Metal /{ skip = ($$2 == 5) } !skip' $(KIT_DIR)/rcx_patterns.rules > $(KIT_ECO_BAD)/rules_without_m5.rules
	@! grep -q '^Metal 5 ' $(KIT_ECO_BAD)/rules_without_m5.rules || { echo "kit-eco-bad: M5 tables left in the copy"; exit 1; }
	@if python3 eco/kit_update.py $(KIT_ECO_BAD)/out --rules $(KIT_ECO_BAD)/rules_without_m5.rules \
	  > $(KIT_ECO_BAD)/rules_without_m5.log 2>&1; then \
	  echo "kit-eco-bad: the missing M5 tables were not caught"; exit 1; \
	fi
	@grep -E '^kit update: FAIL no capacitance table for M5 in ' $(KIT_ECO_BAD)/rules_without_m5.log \
	  || { tail -5 $(KIT_ECO_BAD)/rules_without_m5.log; echo "kit-eco-bad: failed for another reason"; exit 1; }
	@echo "kit-eco-bad: both failed as they must"

# banned instances in the netlists or DEFs given
NETLISTS ?=
check-banned:
	@test -n "$(NETLISTS)" || { echo "check-banned: give NETLISTS=..."; exit 1; }
	@mkdir -p $(ECO_CHECKS)
	@echo "check: banned cells in $(NETLISTS)"
	set -o pipefail; python3 checks/banned_cells.py $(NETLISTS) 2>&1 | tee $(ECO_CHECKS)/eco_banned.log

# The frozen netlists were built before the update, so this check fails on them.
FROZEN_NETLISTS := $(SLICE)/final.v build/top/final.v
check-banned-frozen:
	@mkdir -p $(ECO_CHECKS)
	@echo "check: banned cells in the frozen netlists, which must fail"
	set -o pipefail; python3 checks/banned_cells.py $(FROZEN_NETLISTS) 2>&1 | tee $(ECO_CHECKS)/eco_banned_frozen.log

check-banned-frozen-fails:
	@mkdir -p $(ECO_CHECKS)
	@echo "check: banned cells in the frozen netlists, counted for the ECO record"
	@if python3 checks/banned_cells.py $(FROZEN_NETLISTS) > $(ECO_CHECKS)/eco_banned_frozen.txt 2>&1; then \
	  cat $(ECO_CHECKS)/eco_banned_frozen.txt; echo "check-banned-frozen-fails: no banned instance found"; exit 1; \
	fi
	@cat $(ECO_CHECKS)/eco_banned_frozen.txt
	@grep -q -E '^banned: FAIL, [0-9]+ banned instances in ' $(ECO_CHECKS)/eco_banned_frozen.txt \
	  || { echo "check-banned-frozen-fails: failed for another reason"; exit 1; }
	@echo "check-banned-frozen-fails: failed as it must, counts in $(ECO_CHECKS)/eco_banned_frozen.txt"

# macros of the ECO against the frozen design
FROZEN_DEF ?=
ECO_DEF ?=
check-macros:
	@test -n "$(FROZEN_DEF)" -a -n "$(ECO_DEF)" || { echo "check-macros: give FROZEN_DEF=... and ECO_DEF=..."; exit 1; }
	@mkdir -p $(ECO_CHECKS)
	@echo "check: macros of $(ECO_DEF) against $(FROZEN_DEF)"
	set -o pipefail; python3 checks/macros_unchanged.py $(FROZEN_DEF) $(ECO_DEF) 2>&1 \
	  | tee $(ECO_CHECKS)/eco_macros_$(notdir $(basename $(ECO_DEF))).log

# The check must fail on a copy of the frozen slice with one SRAM moved by a site.
check-macros-bad:
	@mkdir -p $(KIT_ECO_BAD)
	@echo "check: macros of a slice with one SRAM moved, which must fail"
	python3 flow/bad_moved_macro.py $(SLICE)/final.def $(KIT_ECO_BAD)/moved_sram.def
	@if python3 checks/macros_unchanged.py $(SLICE)/final.def $(KIT_ECO_BAD)/moved_sram.def \
	  > $(KIT_ECO_BAD)/moved_sram.log 2>&1; then \
	  rm -f $(KIT_ECO_BAD)/moved_sram.def; echo "check-macros-bad: the moved SRAM was not caught"; exit 1; \
	fi
	@rm -f $(KIT_ECO_BAD)/moved_sram.def
	@grep -E '^macros:   .* differs in x:' $(KIT_ECO_BAD)/moved_sram.log \
	  && grep -E '^macros: FAIL, 1 macros differ' $(KIT_ECO_BAD)/moved_sram.log \
	  || { tail -5 $(KIT_ECO_BAD)/moved_sram.log; echo "check-macros-bad: failed for another reason"; exit 1; }
	@echo "check-macros-bad: failed as it must"
