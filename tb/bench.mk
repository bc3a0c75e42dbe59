# Testbench build and runs

BENCH := build/bench
BENCH_RUNS := workload backpressure r1_sequence r2_deep r6_short numeric deep_order tmax csr \
              reset_core reset_reg reset_both
BENCH_PERIOD_NS := 1.25
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_SOURCES := rtl/rtu_pkg.sv $(filter-out rtl/rtu_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
                 sim/fakeram7_128x64.v sim/fakeram_256x64.v $(BENCH_CELLS) \
                 tb/rtu_tb_pkg.sv tb/rtu_tb_host.sv tb/rtu_tb_node_cache.sv tb/rtu_tb.sv

# four-state run; the tools include gives FOUR_STATE_SIM
BENCH_FOUR_STATE_RUN := reset_both

.PHONY: bench bench-build bench-four-state

# build once, with the options that sign-off uses
$(BENCH)/obj/rtu_tb: $(BENCH_SOURCES)
	@mkdir -p $(BENCH)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  -Wno-ZERODLY -Wno-SPECIFYIGN -Wno-INITIALDLY --x-initial unique --x-assign unique -j 2 -CFLAGS -O1 \
	  --Mdir $(BENCH)/obj --top-module rtu_tb -o rtu_tb $(BENCH_SOURCES) \
	  > $(BENCH)/build.log 2>&1 || { tail -20 $(BENCH)/build.log; exit 1; }

bench-build: $(BENCH)/obj/rtu_tb

# every run, then the last one again from a random start state
bench: $(BENCH)/obj/rtu_tb
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS) reset_both:random; do \
	  test=$${run%%:*}; start=; log=$(BENCH)/$$test.log; \
	  if [ "$$run" != "$$test" ]; then \
	    start="+verilator+rand+reset+2 +verilator+seed+7"; log=$(BENCH)/$$test.random.log; \
	  fi; \
	  echo "run $$run"; \
	  $(BENCH)/obj/rtu_tb +test=$$test $$start +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  if grep -q 'BENCH FAIL\|%Error\|%Fatal' $$log || [ "$$(grep -v '^- \|^FIGURE ' $$log | tail -1)" != "BENCH PASS" ]; then \
	    failed=$$((failed + 1)); echo "  failed: $$(grep -m1 'BENCH FAIL\|%Error\|%Fatal' $$log)"; \
	  else \
	    passed=$$((passed + 1)); grep '^FIGURE' $$log | sed 's/^/  /'; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

bench-four-state:
	@mkdir -p $(BENCH)
	@printf '%s\n' $(BENCH_SOURCES) > $(BENCH)/sources.f
	@echo "four-state run $(BENCH_FOUR_STATE_RUN)"
	@$(FOUR_STATE_SIM) -f $(BENCH)/sources.f +test=$(BENCH_FOUR_STATE_RUN) +period_ns=$(BENCH_PERIOD_NS) \
	  > $(BENCH)/four_state.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] || grep -q 'BENCH FAIL' $(BENCH)/four_state.log || ! grep -q '^BENCH PASS' $(BENCH)/four_state.log; then \
	  echo "  failed (exit $$status): $$(grep -m1 'BENCH FAIL' $(BENCH)/four_state.log)"; \
	  echo "0 passed, 1 failed"; exit 1; \
	fi; \
	echo "1 passed, 0 failed"
