# Spare cells against their plan

.PHONY: check-spares check-spares-levels check-spares-bad check-spares-unlisted

SPARE_PLAN := flow/spare_plan.tsv
SPARE_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
SPARE_CHECK := python3 checks/spare_cells.py --plan $(SPARE_PLAN) --banned eco/banned_cells.txt \
  $(addprefix --lef ,$(SPARE_LEFS))
SPARE_SLICE_VIEWS := --lef $(KIT_LEF)/fakeram7_128x64.lef --lef $(KIT_LEF)/fakeram_256x64.lef
SPARE_SLICE = $(SPARE_CHECK) --level slice $(SPARE_SLICE_VIEWS) \
  --scan-record $(CHECKED_SLICE)/scan_chains.tsv --scan-record $(CHECKED_SLICE)/scan_order.tsv
SPARE_TOP = $(SPARE_CHECK) --level top --lef $(CHECKED_SLICE)/rtu_slice.lef \
  --scan-record $(CHECKED_TOP)/scan_chains.tsv --scan-record $(CHECKED_TOP)/scan_order.tsv

# The ECO's layouts must hold the frozen layouts' spares unchanged.
SPARE_FROZEN_SLICE = $(if $(filter-out $(SLICE),$(CHECKED_SLICE)),--frozen $(SLICE)/final.def)
SPARE_FROZEN_TOP = $(if $(filter-out $(TOP),$(CHECKED_TOP)),--frozen $(TOP)/final.def)

# A metal-only patch's record names the top's spares in use. The spare check holds them to it, and the checks
# that set spares apart by name count them as design cells.
SPARE_RECORD ?=
SPARE_IN_USE = $(if $(SPARE_RECORD),--record $(SPARE_RECORD))

# both levels of one design, the frozen one unless the ECO's folders are named
check-spares-levels:
	@status=0; \
	$(SPARE_SLICE) --def $(CHECKED_SLICE)/final.def $(SPARE_FROZEN_SLICE) || status=1; \
	$(SPARE_TOP) --def $(CHECKED_TOP)/final.def $(SPARE_FROZEN_TOP) $(SPARE_IN_USE) || status=1; \
	exit $$status

check-spares:
	@status=0; \
	$(SIGNOFF_MAKE) check-spares-levels || status=1; \
	$(SIGNOFF_MAKE) eco-check-spares-levels || status=1; \
	exit $$status

# The check must fail on copies of the routed slice, each with one fault and each on its own rule: a spare
# buffer deleted as the clock tree stage deletes a buffer that drives nothing, a spare input left floating, a
# spare flop in a scan chain, and a spare moved in the ECO's copy. A fault counts only by a failure that the
# good slice does not show.
SPARES_BAD := $(CHECKS)/spares_bad
SPARE_FAULTS := lost-buffer:count floating-input:tied chained-spare:scan moved-spare:eco

check-spares-bad:
	@mkdir -p $(SPARES_BAD)
	@$(SPARE_CHECK) --level slice $(SPARE_SLICE_VIEWS) --def $(CHECKED_SLICE)/final.def --shown 100000 \
	  --scan-record $(CHECKED_SLICE)/scan_chains.tsv --scan-record $(CHECKED_SLICE)/scan_order.tsv \
	  > $(SPARES_BAD)/good.log; grep '^FAIL' $(SPARES_BAD)/good.log > $(SPARES_BAD)/good_failures.txt; \
	grep -E '^spare cells: (PASS|FAIL)' $(SPARES_BAD)/good.log || { tail -5 $(SPARES_BAD)/good.log; exit 1; }
	@status=0; \
	for fault in $(SPARE_FAULTS); do \
	  kind=$${fault%%:*}; rule=$${fault#*:}; \
	  python3 checks/spare_fault.py $$kind $(CHECKED_SLICE)/final.def $(CHECKED_SLICE)/scan_order.tsv $(SPARES_BAD) \
	    || { status=1; continue; }; \
	  frozen=; [ $$kind = moved-spare ] && frozen="--frozen $(CHECKED_SLICE)/final.def"; \
	  $(SPARE_CHECK) --level slice $(SPARE_SLICE_VIEWS) --def $(SPARES_BAD)/$$kind.def --shown 100000 \
	    --scan-record $(CHECKED_SLICE)/scan_chains.tsv --scan-record $(SPARES_BAD)/$$kind.scan_order.tsv $$frozen \
	    > $(SPARES_BAD)/$$kind.log; code=$$?; \
	  grep "^FAIL $$rule:" $(SPARES_BAD)/$$kind.log | grep -vxF -f $(SPARES_BAD)/good_failures.txt \
	    > $(SPARES_BAD)/$$kind.new; \
	  cat $(SPARES_BAD)/$$kind.new; grep -E '^spare cells: (PASS|FAIL)' $(SPARES_BAD)/$$kind.log; \
	  if [ $$code -ne 0 ] && [ -s $(SPARES_BAD)/$$kind.new ]; then \
	    echo "spares bad: $$kind failed the rule $$rule, as it must"; \
	  else \
	    echo "spares bad: $$kind was not caught by the rule $$rule"; status=1; \
	  fi; \
	  rm -f $(SPARES_BAD)/$$kind.def; \
	done; \
	exit $$status

# The check must fail on the patched top when a copy of its record leaves out one spare that the patch uses.
check-spares-unlisted:
	@mkdir -p $(SPARES_BAD)
	@test -n "$(SPARE_RECORD)" || { echo "spares unlisted: no record given (SPARE_RECORD)"; exit 1; }
	@spare=$$(awk -F'\t' '$$1 ~ /^spare_/ { print $$1; exit }' $(SPARE_RECORD)); \
	test -n "$$spare" || { echo "spares unlisted: $(SPARE_RECORD) names no spare"; exit 1; }; \
	awk -F'\t' -v spare=$$spare '$$1 != spare' $(SPARE_RECORD) > $(SPARES_BAD)/unlisted.tsv; \
	echo "spares unlisted: $$spare left out of a copy of $(SPARE_RECORD)"; \
	if $(SPARE_TOP) --def $(CHECKED_TOP)/final.def $(SPARE_FROZEN_TOP) --record $(SPARES_BAD)/unlisted.tsv \
	    > $(SPARES_BAD)/unlisted.log; then \
	  echo "spares unlisted: the check passed a spare in use that the record does not list"; exit 1; \
	fi; \
	grep -E '^(FAIL|spare cells: (PASS|FAIL))' $(SPARES_BAD)/unlisted.log; \
	grep -q "^FAIL [a-z]*: $$spare/.*the patch's record does not list it$$" $(SPARES_BAD)/unlisted.log \
	  || { echo "spares unlisted: the check failed, but not on $$spare"; exit 1; }; \
	echo "spares unlisted: $$spare fails as a spare in use outside the record, as it must"

# pictures of both levels with their spares, generated and committed
$(SLICE)/spares.png: $(SLICE)/final.def flow/slice/image.tcl
	@echo "picture: $@"
	$(call spare_picture,$<,$@)

$(TOP)/spares.png: $(TOP)/final.def flow/top/picture.tcl
	@echo "picture: $@"
	PICTURE_SPARES=1 $(call top_picture,$<,$@)

doc/images/rtu_slice_spares.png: $(SLICE)/spares.png
	@mkdir -p $(@D)
	cp $< $@

doc/images/rtu_spares.png: $(TOP)/spares.png
	@mkdir -p $(@D)
	cp $< $@
