# Spare cells against their plan

.PHONY: check-spares check-spares-levels check-spares-bad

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

# both levels of one design, the frozen one unless the ECO's folders are named
check-spares-levels:
	@status=0; \
	$(SPARE_SLICE) --def $(CHECKED_SLICE)/final.def $(SPARE_FROZEN_SLICE) || status=1; \
	$(SPARE_TOP) --def $(CHECKED_TOP)/final.def $(SPARE_FROZEN_TOP) || status=1; \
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
