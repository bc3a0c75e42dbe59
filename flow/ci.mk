# Checks that CI runs on the placed design

.PHONY: check-placed-slice check-placed-top

check-placed-slice: $(SLICE)/placed.def
	@echo "check: placed slice"
	$(call placed_check,slice,$(SLICE)/check_placed.log)

check-placed-top: build/top/placed.def
	@echo "check: placed top"
	$(call placed_check,top,build/top/check_placed.log)
