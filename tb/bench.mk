# Testbench build and runs

BENCH := build/bench
BENCH_RUNS := workload backpressure r1_sequence r2_deep r6_short numeric deep_order tmax csr \
              reset_core reset_reg reset_both span_spacing span_counts leaf_share
BENCH_PERIOD_NS := 1.25
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_SOURCES := rtl/rtu_pkg.sv $(filter-out rtl/rtu_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
                 sim/fakeram7_128x64.v sim/fakeram_256x64.v $(BENCH_CELLS) \
                 tb/rtu_tb_pkg.sv tb/rtu_tb_host.sv tb/rtu_tb_node_cache.sv tb/rtu_tb.sv

# four-state run; the tools include gives FOUR_STATE_SIM
BENCH_FOUR_STATE_RUN := reset_both

.PHONY: bench bench-build bench-four-state bench-tmax-late bench-merge-reset bench-register-cut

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

# Plant a bug that starts every t-max read in the slice one cycle late, and require the t-max
# run to fail on its timed cuts.
BENCH_TMAX_LATE := $(BENCH)/tmax_late
BENCH_TMAX_LATE_SOURCES := $(patsubst rtl/%,$(BENCH_TMAX_LATE)/rtl/%,$(BENCH_SOURCES))

bench-tmax-late:
	@rm -rf $(BENCH_TMAX_LATE) && mkdir -p $(BENCH_TMAX_LATE)
	@cp -r rtl $(BENCH_TMAX_LATE)/rtl
	@sed -i -e 's/^  assign read_request = waiting && current;$$/  assign read_request = waiting \&\& current \&\& held_late;/' \
	  -e 's/^  logic        held_next;$$/  logic        held_next;\n  logic        held_late;\n\n  always_ff @(posedge clk)\n    held_late <= held;/' \
	  $(BENCH_TMAX_LATE)/rtl/tmax_update.sv
	@test "$$(diff rtl/tmax_update.sv $(BENCH_TMAX_LATE)/rtl/tmax_update.sv | grep -c '^>')" -eq 5 \
	  || { echo "t-max late: the edit of tmax_update.sv did not apply"; exit 1; }
	@echo "t-max late: tmax_update.sv in $(BENCH_TMAX_LATE)/rtl reads the record one cycle late"
	@echo "t-max late: building the bench on the copy"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  -Wno-ZERODLY -Wno-SPECIFYIGN -Wno-INITIALDLY --x-initial unique --x-assign unique -j 2 -CFLAGS -O1 \
	  --Mdir $(BENCH_TMAX_LATE)/obj --top-module rtu_tb -o rtu_tb $(BENCH_TMAX_LATE_SOURCES) \
	  > $(BENCH_TMAX_LATE)/build.log 2>&1 || { tail -20 $(BENCH_TMAX_LATE)/build.log; exit 1; }
	@echo "t-max late: run tmax"
	@$(BENCH_TMAX_LATE)/obj/rtu_tb +test=tmax +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_TMAX_LATE)/tmax.log 2>&1; \
	if [ "$$(grep -v '^- \|^FIGURE ' $(BENCH_TMAX_LATE)/tmax.log | tail -1)" = "BENCH PASS" ]; then \
	  echo "t-max late: the run passed, so the bench misses a t-max update that lands a cycle late"; exit 1; \
	fi
	@grep '^BENCH FAIL' $(BENCH_TMAX_LATE)/tmax.log | head -5
	@grep -q '^BENCH FAIL timed cut of position' $(BENCH_TMAX_LATE)/tmax.log \
	  || { echo "t-max late: the run failed, but not on a timed cut"; exit 1; }
	@echo "t-max late: the timed cuts fail, as they must"

# Plant a bug that inverts the reset of the round-robin pointer in stream_merge, so that the
# pointer falls back to input 0 after every pause of the merge, and require the leaf share run to
# fail on the share of the port. The build uses quick options (no optimisation, output split
# for a parallel compile): it only has to tell a pass from a failure.
BENCH_MERGE_RESET := $(BENCH)/merge_reset
BENCH_MERGE_RESET_SOURCES := $(patsubst rtl/%,$(BENCH_MERGE_RESET)/rtl/%,$(BENCH_SOURCES))

bench-merge-reset:
	@rm -rf $(BENCH_MERGE_RESET) && mkdir -p $(BENCH_MERGE_RESET)
	@cp -r rtl $(BENCH_MERGE_RESET)/rtl
	@sed -i -e '/^    if (rst) begin$$/{N;s/^    if (rst) begin\n      last <= .0;$$/    if (!(rst)) begin\n      last <= '"'"'0;/}' \
	  $(BENCH_MERGE_RESET)/rtl/stream_merge.sv
	@test "$$(diff rtl/stream_merge.sv $(BENCH_MERGE_RESET)/rtl/stream_merge.sv | grep -c '^> *if (!(rst)) begin$$')" -eq 1 \
	  && test "$$(diff rtl/stream_merge.sv $(BENCH_MERGE_RESET)/rtl/stream_merge.sv | grep -c '^[<>]')" -eq 2 \
	  || { echo "merge reset: the edit of stream_merge.sv did not apply"; exit 1; }
	@echo "merge reset: stream_merge.sv in $(BENCH_MERGE_RESET)/rtl resets its pointer while rst is low"
	@echo "merge reset: building the bench on the copy"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  -Wno-ZERODLY -Wno-SPECIFYIGN -Wno-INITIALDLY --x-initial unique --x-assign unique -j 8 --output-split 3000 \
	  -CFLAGS -O0 --Mdir $(BENCH_MERGE_RESET)/obj --top-module rtu_tb -o rtu_tb $(BENCH_MERGE_RESET_SOURCES) \
	  > $(BENCH_MERGE_RESET)/build.log 2>&1 || { tail -20 $(BENCH_MERGE_RESET)/build.log; exit 1; }
	@echo "merge reset: run leaf_share"
	@$(BENCH_MERGE_RESET)/obj/rtu_tb +test=leaf_share +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_MERGE_RESET)/leaf_share.log 2>&1; \
	if [ "$$(grep -v '^- \|^FIGURE ' $(BENCH_MERGE_RESET)/leaf_share.log | tail -1)" = "BENCH PASS" ]; then \
	  echo "merge reset: the run passed, so the bench misses a merge that starves a slice"; exit 1; \
	fi
	@grep '^BENCH FAIL' $(BENCH_MERGE_RESET)/leaf_share.log | head -5
	@grep -q '^BENCH FAIL leaf port share' $(BENCH_MERGE_RESET)/leaf_share.log \
	  || { echo "merge reset: the run failed, but not on the share of the leaf port"; exit 1; }
	@echo "merge reset: the leaf share run fails, as it must"

# Cut a register read with a core reset in every clk cycle of the read, at each reg_clk period
# of the sweep, one simulation a period.
BENCH_CUT_PERIODS := 10 40 13.1

REGISTER_CUT_BENCH ?= $(BENCH)/obj/rtu_tb
bench-register-cut: $(REGISTER_CUT_BENCH)
	@mkdir -p $(BENCH)
	@for period in $(BENCH_CUT_PERIODS); do \
	  echo "register cut: reg_clk $$period ns"; \
	  $(REGISTER_CUT_BENCH) +test=register_cut +cut_period_ns=$$period +timeout_us=20000 +errors=50 \
	    +period_ns=$(BENCH_PERIOD_NS) > $(BENCH)/register_cut_$$period.log 2>&1 & \
	done; wait
	@failed=0; for period in $(BENCH_CUT_PERIODS); do \
	  log=$(BENCH)/register_cut_$$period.log; \
	  grep 'read cut sweep at .*steps' $$log | sed 's/^/  /'; \
	  if grep -q 'BENCH FAIL\|%Error\|%Fatal' $$log || ! grep -q '^BENCH PASS$$' $$log; then \
	    failed=$$((failed + 1)); grep -m3 'BENCH FAIL\|%Error' $$log | sed 's/^/  /'; \
	  fi; \
	done; \
	echo "register cut: $$failed of $(words $(BENCH_CUT_PERIODS)) periods failed"; [ $$failed -eq 0 ]
