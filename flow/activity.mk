# Enable activity of the register banks

ACTIVITY := build/activity
ACTIVITY_SCRIPT := flow/enable_activity.py

.PHONY: enable-activity

# Find the banks and their clock gates in both synthesized netlists.
$(ACTIVITY)/enable_monitor.sv: build/synth/rtu_slice.v build/synth/rtu.v $(ACTIVITY_SCRIPT)
	@mkdir -p $(@D)
	python3 $(ACTIVITY_SCRIPT) monitor --rtl $(RTL) --monitor $@

$(ACTIVITY)/obj/enable_activity_top: $(ACTIVITY)/enable_monitor.sv $(BENCH_SOURCES)
	@echo "enable-activity: building the bench with the monitor"
	$(call activity_bench,$(ACTIVITY)/obj,enable_activity_top,$(BENCH_SOURCES) $<,$(ACTIVITY)/build.log)

# Run the workload, then fail on a failed run or a bank without a count.
enable-activity: $(ACTIVITY)/obj/enable_activity_top
	@echo "enable-activity: run workload"
	@$< +test=workload +period_ns=$(BENCH_PERIOD_NS) > $(ACTIVITY)/workload.log 2>&1; \
	if grep -q 'BENCH FAIL\|%Error\|%Fatal' $(ACTIVITY)/workload.log; then \
	  echo "enable-activity: $$(grep -m1 'BENCH FAIL\|%Error\|%Fatal' $(ACTIVITY)/workload.log)"; exit 1; \
	fi
	python3 $(ACTIVITY_SCRIPT) report --rtl $(RTL) --log $(ACTIVITY)/workload.log --table $(ACTIVITY)/banks.tsv \
	  --rst $(ACTIVITY)/banks.rst
