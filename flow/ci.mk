# Checks that CI runs on the placed design

.PHONY: check-placed-slice check-placed-top

check-placed-slice: $(SLICE)/stitched.def
	@echo "check: placed and stitched slice"
	CHECK_STAGE=stitched $(call placed_check,slice,$(SLICE)/check_placed.log)

check-placed-top: build/top/placed.def
	@echo "check: placed top"
	$(call placed_check,top,build/top/check_placed.log)

# every check that CI runs, in order, with a count at the end
.PHONY: check
check:
	bash tests/check.sh

# the placed-design check must fail on a slice with two overlapping SRAMs
.PHONY: check-placed-bad
check-placed-bad: $(SLICE)/stitched.def
	@echo "check: bad placed slice, which must fail"
	$(call layout,flow/bad_placed.tcl,$(SLICE)/bad_placed.log)
	@if CHECK_STAGE=bad_placed CHECK_LEVEL=slice CELL_VT="$(CELL_VT)" $(MAKE) --no-print-directory -s check-placed-run > $(SLICE)/check_placed_bad.log 2>&1; then \
	  echo "check-placed-bad: the overlap was not caught"; exit 1; \
	else \
	  grep -E '^check: FAIL' $(SLICE)/check_placed_bad.log; echo "check-placed-bad: failed as it must"; \
	fi

.PHONY: check-placed-run
check-placed-run:
	$(call placed_check,slice,$(SLICE)/check_placed_bad.run.log)
