# Checks that CI runs on the placed design

.PHONY: check-placed-slice check-placed-top

check-placed-slice: $(SLICE)/stitched.def
	@echo "check: placed and stitched slice"
	CHECK_STAGE=stitched $(call placed_check,slice,$(SLICE)/check_placed.log)

check-placed-top: build/top/stitched.def
	@echo "check: placed and stitched top"
	CHECK_STAGE=stitched $(call placed_check,top,build/top/check_placed.log)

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
	  grep -E '^check: FAIL macros .* overlap' $(SLICE)/check_placed_bad.log || { echo "check-placed-bad: failed for another reason"; exit 1; }; \
	  echo "check-placed-bad: failed as it must"; \
	fi

.PHONY: check-placed-run
check-placed-run:
	$(call placed_check,slice,$(SLICE)/check_placed_bad.run.log)

# each reset synchronizer's output must feed only its pipeline flop, and a planted gate must be caught
.PHONY: check-reset-paths check-reset-paths-bad
check-reset-paths: build/synth/rtu.v
	@echo "check: reset synchronizer fan-out"
	$(call layout,flow/check_reset_paths.tcl,build/synth/check_reset_paths.log)

check-reset-paths-bad: build/synth/rtu.v
	@echo "check: reset synchronizer fan-out on a bad netlist, which must fail"
	python3 flow/bad_reset_paths.py build/synth/rtu.v build/synth/rtu_bad_reset.v
	@if $(MAKE) --no-print-directory -s check-reset-paths-run > build/synth/check_reset_paths_bad.log 2>&1; then \
	  echo "check-reset-paths-bad: the planted gate was not caught"; exit 1; \
	else \
	  grep -E '^reset: FAIL .* reaches' build/synth/check_reset_paths_bad.log || { echo "check-reset-paths-bad: failed for another reason"; exit 1; }; \
	  echo "check-reset-paths-bad: failed as it must"; \
	fi

.PHONY: check-reset-paths-run
check-reset-paths-run:
	$(call layout,flow/check_reset_paths.tcl,build/synth/check_reset_paths_bad.run.log,CHECK_NETLIST=build/synth/rtu_bad_reset.v)
