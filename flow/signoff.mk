# Sign-off of both levels and the project's own checks

include tools/checks.mk

CHECKS := build/checks
SIGNOFF_RUNS := build/signoff
# cores for each sign-off run, pinned so that runs repeat
SIGNOFF_CORES := 12

# The checks read these layouts and sign-off runs. The ECO's checks name their own on make's command line.
SLICE_RUN ?= $(SIGNOFF_RUNS)/rtu_slice
TOP_RUN ?= $(SIGNOFF_RUNS)/rtu

# Recurse into the makefile that was read first, so that the steps also run when this file is given with -f.
SIGNOFF_MAKEFILE := $(firstword $(MAKEFILE_LIST))
SIGNOFF_MAKE = $(MAKE) --no-print-directory -f $(SIGNOFF_MAKEFILE)

# Every step runs, whatever failed before it, and the target fails if any step failed. The checks build
# nothing and read what the steps before them left.
FROZEN_CHECKS := check-flat-timing check-reset-outputs check-slvt check-floorplan-final check-node-latency check-cells \
  check-unit-pins check-spares-levels scan-shift-slice scan-shift-top clock-arrivals-signoff check-power
ECO_CHECKS := check-banned-eco check-macros-eco $(addprefix eco-,$(FROZEN_CHECKS))
CHECK_CASES := check-register-cut check-commands check-commands-bad check-cells-bad check-unit-pins-bad check-banned-frozen-fails kit-eco-bad \
  check-macros-bad check-spares-bad
SIGNOFF_STEPS := build-slice build-top signoff-slice signoff-top $(FROZEN_CHECKS) \
  build-eco signoff-slice-eco signoff-top-eco $(ECO_CHECKS) $(CHECK_CASES)

.PHONY: check-register-cut clock-arrivals-signoff check-unit-pins check-unit-pins-bad derive-slice-input-delay signoff build-slice build-eco signoff-slice-eco signoff-top-eco check-banned-eco \
        check-macros-eco build-top signoff-slice signoff-top signoff-checks check-flat-timing \
        check-reset-outputs check-reset-outputs-bad check-slvt check-cells-bad check-commands check-commands-bad check-floorplan-final check-node-latency check-cells \
        scan-shift-top scan-shift-top-cut

# Steps whose failing rules may stand as listed misses, with their rows' key in signoff/pending and the
# check's line prefix. Such a step is printed as failed and counted as a listed miss only while every
# failing rule has a row (tests/listed_miss.py); anything else fails it.
LISTED_STEPS := check-floorplan-final eco-check-floorplan-final

signoff:
	@failed=; listed=; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  start=$$SECONDS; \
	  case " $(LISTED_STEPS) " in \
	    *" $$step "*) key=check-floorplan-slice; prefix=check_floorplan; \
	      python3 tests/listed_miss.py --key $$key --prefix $$prefix -- $(SIGNOFF_MAKE) $$step;; \
	    *) $(SIGNOFF_MAKE) $$step;; \
	  esac; \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then \
	    echo "== $$step: passed in $$((SECONDS - start)) s"; \
	  elif [ $$status -eq 3 ]; then \
	    echo "== $$step: FAILED in $$((SECONDS - start)) s, a listed miss (signoff/pending)"; listed="$$listed $$step"; \
	  else \
	    echo "== $$step: FAILED in $$((SECONDS - start)) s"; failed="$$failed $$step"; \
	  fi; \
	done; \
	for name in rtu_slice rtu rtu_slice_eco rtu_eco; do \
	  echo "sign-off $$name: $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
	    $(SIGNOFF_RUNS)/$$name/report.json 2>/dev/null || echo 'no report')"; \
	done; \
	echo "listed misses:$${listed:- none}"; \
	echo "failed steps:$${failed:- none}"; \
	test -z "$$failed"

# the project's own checks alone, on what the last sign-off left in build/signoff
signoff-checks:
	@$(SIGNOFF_MAKE) signoff SIGNOFF_STEPS="$(FROZEN_CHECKS) $(ECO_CHECKS) $(CHECK_CASES)"

# both levels to GDS, the slice's views included
build-slice:
	$(SIGNOFF_MAKE) backend-slice

build-top:
	$(SIGNOFF_MAKE) backend-top

# sign-off command at each level
signoff-slice:
	@mkdir -p $(CHECKS)
	set -o pipefail; signoff run signoff/rtu_slice.toml -j $(SIGNOFF_CORES) 2>&1 | tee $(CHECKS)/signoff_rtu_slice.log

signoff-top:
	@mkdir -p $(CHECKS)
	set -o pipefail; signoff run signoff/rtu.toml -j $(SIGNOFF_CORES) 2>&1 | tee $(CHECKS)/signoff_rtu.log

# both ECOs to GDS with the ECO slice's views, and their sign-off
build-eco:
	$(SIGNOFF_MAKE) eco

signoff-slice-eco:
	@mkdir -p $(CHECKS)
	set -o pipefail; signoff run signoff/rtu_slice_eco.toml -j $(SIGNOFF_CORES) 2>&1 | tee $(CHECKS)/signoff_rtu_slice_eco.log

signoff-top-eco:
	@mkdir -p $(CHECKS)
	set -o pipefail; signoff run signoff/rtu_eco.toml -j $(SIGNOFF_CORES) 2>&1 | tee $(CHECKS)/signoff_rtu_eco.log

# The frozen design's checks again on the ECO's layouts and sign-off runs, with the updated kit.
ECO_CHECK_VARIABLES = CHECKED_SLICE=$(ECO_SLICE) CHECKED_TOP=$(ECO_TOP) SLICE_RUN=$(SIGNOFF_RUNS)/rtu_slice_eco \
  TOP_RUN=$(SIGNOFF_RUNS)/rtu_eco KIT_LIBERTY=$(KIT_ECO_LIB) CHECKS=build/checks/eco POWER_NAME=eco
eco-%:
	$(SIGNOFF_MAKE) $* $(ECO_CHECK_VARIABLES)

# the bench that the top's sign-off built, for the own checks that run cases beyond sign-off's list
SIGNOFF_BENCH ?= $(SIGNOFF_RUNS)/rtu/bench/obj/bench

# A register read cut by a core reset of the minimum length in every clk cycle of the read, at three reg_clk
# periods, on the bench that the top's sign-off built. Sign-off's own bench list takes three offsets a period.
check-register-cut:
	$(SIGNOFF_MAKE) bench-register-cut REGISTER_CUT_BENCH=$(SIGNOFF_BENCH)

# every slice's clock arrival against its partner top registers, on the sign-off runs that the checks read
clock-arrivals-signoff:
	$(SIGNOFF_MAKE) clock-arrivals ARRIVAL_TOP_RUN=$(TOP_RUN) ARRIVAL_SLICE_RUN=$(SLICE_RUN) ARRIVALS=$(CHECKS)/arrivals

# no banned instance left in the ECO netlists, and every macro where the frozen layout has it
check-banned-eco:
	$(SIGNOFF_MAKE) check-banned NETLISTS="$(ECO_SLICE)/final.v $(ECO_TOP)/final.v"

check-macros-eco:
	$(SIGNOFF_MAKE) check-macros FROZEN_DEF=$(SLICE)/final.def ECO_DEF=$(ECO_SLICE)/final.def
	$(SIGNOFF_MAKE) check-macros FROZEN_DEF=$(TOP)/final.def ECO_DEF=$(ECO_TOP)/final.def

# flat timing of the top with every slice copy, both modes at both corners
FLAT_TOP_NETLIST ?= $(TOP_RUN)/layout/final.v
FLAT_TOP_PARASITICS ?= $(TOP_RUN)/parasitics
FLAT_SLICE_NETLIST ?= $(SLICE_RUN)/layout/final.v
FLAT_SLICE_PARASITICS ?= $(SLICE_RUN)/parasitics
FLAT_CORNERS := SS FF
KIT_LIBERTY ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_LIBERTY ?= $(CHECKS)/liberty
FLAT_LIBERTY_FILES := $(foreach flavour,RVT LVT SLVT,$(foreach corner,$(FLAT_CORNERS), \
  $(CHECK_LIBERTY)/asap7sc7p5t_SEQ_$(flavour)_$(corner)_nldm_220123.lib))

# The clock gates' CLK to GCLK arcs hold only while ENA or SE is 1. Drop that condition in run-time copies, or the
# timer leaves every register behind a gate whose enable is held by case analysis untimed.
$(CHECK_LIBERTY)/%.lib: $(KIT_LIBERTY)/%.lib
	@mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@
	@! cmp -s $< $@ || { echo "flat timing: no clock gate condition found in $<"; rm $@; exit 1; }

check-flat-timing: $(FLAT_LIBERTY_FILES)
	@mkdir -p $(CHECKS)/flat
	@status=0; \
	for mode in func shift; do \
	  for corner in $(FLAT_CORNERS); do \
	    echo "flat timing: mode $$mode, corner $$corner"; \
	    $(call flat_timing,$${mode},$${corner},$(CHECKS)/flat) || status=1; \
	    grep '^flat timing' $(CHECKS)/flat/$${mode}_$${corner}.log || tail -5 $(CHECKS)/flat/$${mode}_$${corner}.log; \
	  done; \
	done; \
	if [ $$status -eq 0 ]; then echo "flat timing: PASS"; else echo "flat timing: FAIL"; fi; \
	exit $$status

# Measure how early the top's registers deliver each slice input at FF, against the slice's mean register clock.
derive-slice-input-delay: $(FLAT_LIBERTY_FILES)
	@mkdir -p $(CHECKS)/flat
	@for mode in func shift; do \
	  $(call slice_input_delay,$${mode},FF,$(CHECKS)/flat) \
	    || { tail -5 $(CHECKS)/flat/input_delay_$${mode}_FF.log; exit 1; }; \
	  grep -E '^slice input delay .*: (group|earliest)' $(CHECKS)/flat/input_delay_$${mode}_FF.log; \
	done

# four-state reset check on the RTL, the synthesized netlists and the latest layout netlists
RESET_CHECK := $(CHECKS)/reset_outputs
RESET_MODELS := sim/fakeram7_128x64.v sim/fakeram_256x64.v
RESET_BENCH := rtl/rtu_pkg.sv checks/reset_outputs_tb.sv $(RESET_MODELS)
RESET_RTL := $(filter-out rtl/rtu_pkg.sv,$(RTL))
RESET_NETLISTS := build/synth/rtu.v build/synth/rtu_slice.v
RESET_LAYOUT_NETLISTS := $(firstword $(wildcard $(CHECKED_TOP)/final.v $(CHECKED_TOP)/stitched.v) $(CHECKED_TOP)/final.v) \
  $(CHECKED_SLICE)/final.v

# The kit has RVT cell models only. The LVT cells get a copy renamed at run time.
$(CHECKS)/cells_lvt.v: $(KIT_MODEL_FILES)
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $^ > $@

# reset check of one design: $(call reset_outputs,NAME,SOURCES)
define reset_outputs
echo "reset outputs: $(strip $(1) $(filter build/%,$(2)))"; \
if $(call four_state,reset_outputs_tb,$(2),$(RESET_CHECK)/$(1).log); then \
  grep '^reset outputs' $(RESET_CHECK)/$(1).log; \
else \
  grep -m 40 'reset outputs' $(RESET_CHECK)/$(1).log || tail -5 $(RESET_CHECK)/$(1).log; status=1; \
fi;
endef

check-reset-outputs: $(CHECKS)/cells_lvt.v
	@mkdir -p $(RESET_CHECK)
	@status=0; \
	$(call reset_outputs,rtl,$(RESET_BENCH) $(RESET_RTL)) \
	$(call reset_outputs,synth,$(RESET_BENCH) $(RESET_NETLISTS)) \
	$(call reset_outputs,layout,$(RESET_BENCH) $(RESET_LAYOUT_NETLISTS)) \
	if [ $$status -eq 0 ]; then echo "reset outputs: PASS"; else echo "reset outputs: FAIL"; fi; \
	exit $$status

# The check must fail on a copy of the RTL whose leaf port merge keeps out_valid through reset.
RESET_BAD := $(RESET_CHECK)/bad
check-reset-outputs-bad: $(CHECKS)/cells_lvt.v
	@rm -rf $(RESET_BAD) && mkdir -p $(RESET_BAD)
	@cp -r rtl $(RESET_BAD)/rtl
	@sed -i "/^      out_valid <= 1'b0;$$/d" $(RESET_BAD)/rtl/stream_merge.sv
	@test "$$(diff rtl/stream_merge.sv $(RESET_BAD)/rtl/stream_merge.sv | grep -c '^<')" -eq 1 \
	  || { echo "reset outputs bad: the reset of out_valid in stream_merge.sv was not found"; exit 1; }
	@echo "reset outputs bad: stream_merge.out_valid has no reset in $(RESET_BAD)/rtl"
	@if $(call four_state,reset_outputs_tb,$(RESET_BENCH) $(addprefix $(RESET_BAD)/,$(RESET_RTL)),$(RESET_BAD)/run.log); then \
	  echo "reset outputs bad: the check passed, so it misses an unreset valid"; exit 1; \
	fi
	@grep -E '^reset outputs: .* is [xz]' $(RESET_BAD)/run.log
	@grep -q '^reset outputs: leaf_valid is x' $(RESET_BAD)/run.log \
	  || { echo "reset outputs bad: the check failed, but not on leaf_valid"; exit 1; }
	@echo "reset outputs bad: the check fails on leaf_valid, as it must"

# SLVT share, counted on the latest stage that exists at each level
check-slvt:
	python3 checks/vt_share.py \
	  --level rtu_slice $(CHECKED_SLICE)/final.v $(CHECKED_SLICE)/final.def $(CHECKED_SLICE)/stitched.v build/synth/rtu_slice.v \
	  --level rtu $(CHECKED_TOP)/final.def $(CHECKED_TOP)/cts.def $(CHECKED_TOP)/stitched.def $(CHECKED_TOP)/placed.def build/synth/rtu.v

# Hold both routed levels to the floorplan rules.
check-floorplan-final:
	$(SIGNOFF_MAKE) check-floorplan SLICE_CHECK_DEF=$(CHECKED_SLICE)/final.def TOP_CHECK_DEF=$(CHECKED_TOP)/final.def

# node latency from the bench runs of both sign-off runs
check-node-latency:
	python3 checks/node_latency.py $(SLICE_RUN) $(TOP_RUN)

# The unit's pins with the exact boxes of the committed placement. The check must fail on a copy of the
# top with one pin moved.
check-unit-pins:
	python3 checks/unit_pins.py --pins flow/top/unit_pins.tcl --def $(CHECKED_TOP)/final.def

check-unit-pins-bad:
	@mkdir -p $(CHECKS)
	python3 checks/moved_pin_def.py $(CHECKED_TOP)/final.def $(CHECKS)/moved_pin.def
	@if python3 checks/unit_pins.py --pins flow/top/unit_pins.tcl --def $(CHECKS)/moved_pin.def > $(CHECKS)/moved_pin.log; then \
	  cat $(CHECKS)/moved_pin.log; echo "unit pins bad: the moved pin passed"; exit 1; \
	fi
	@grep -E '^unit pins: FAIL' $(CHECKS)/moved_pin.log
	@echo "unit pins bad: the moved pin fails, as it must"

# placed cells of the unit against the plan
check-cells:
	python3 checks/cell_total.py \
	  --slice $(CHECKED_SLICE)/final.def $(CHECKED_SLICE)/placed.def \
	  --top $(CHECKED_TOP)/final.def $(CHECKED_TOP)/cts.def $(CHECKED_TOP)/stitched.def $(CHECKED_TOP)/placed.def \
	  --slice-limits signoff/rtu_slice.limits.toml --top-limits signoff/rtu.limits.toml \
	  $(if $(SPARE_RECORD),--record $(SPARE_RECORD))

# The check must fail on a slice that holds every logic cell twice.
CELLS_BAD := $(CHECKS)/cells_bad
check-cells-bad:
	@mkdir -p $(CELLS_BAD)
	python3 checks/doubled_def.py $(CHECKED_SLICE)/final.def $(CELLS_BAD)/slice.def
	@if python3 checks/cell_total.py --slice $(CELLS_BAD)/slice.def --top $(CHECKED_TOP)/final.def \
	    --slice-limits signoff/rtu_slice.limits.toml --top-limits signoff/rtu.limits.toml > $(CELLS_BAD)/run.log 2>&1; then \
	  cat $(CELLS_BAD)/run.log; echo "cells bad: the doubled slice passed, so the check misses a grown design"; exit 1; \
	fi
	@grep -E '^cells: (unit|FAIL)' $(CELLS_BAD)/run.log
	@grep -q '^cells: FAIL, [0-9]* placed cells exceed the corrected plan' $(CELLS_BAD)/run.log \
	  || { echo "cells bad: the check failed for another reason"; exit 1; }
	@echo "cells bad: the doubled slice fails, as it must"

# Every command in the flow, constraint and check scripts must be OpenROAD's own. The router's own commands
# live in tools/. The check must fail on a copy of a routing script that calls one of them.
COMMAND_CHECK := $(CHECKS)/commands
FLOW_SCRIPTS = $(filter-out tools/%,$(shell git ls-files '*.tcl' '*.sdc'))
check-commands:
	@mkdir -p $(COMMAND_CHECK)
	@$(call command_lists,$(COMMAND_CHECK)) || { echo "commands: FAIL, no command lists"; exit 1; }
	python3 checks/flow_commands.py $(COMMAND_CHECK)/openroad.txt $(COMMAND_CHECK)/router.txt $(FLOW_SCRIPTS)

check-commands-bad:
	@mkdir -p $(COMMAND_CHECK)
	@$(call command_lists,$(COMMAND_CHECK)) || { echo "commands: FAIL, no command lists"; exit 1; }
	$(call router_command_copy,flow/slice/route.tcl,$(COMMAND_CHECK)/route_bad.tcl)
	@if python3 checks/flow_commands.py $(COMMAND_CHECK)/openroad.txt $(COMMAND_CHECK)/router.txt \
	    $(COMMAND_CHECK)/route_bad.tcl > $(COMMAND_CHECK)/bad.log; then \
	  cat $(COMMAND_CHECK)/bad.log; echo "commands bad: the router's command passed"; exit 1; \
	fi
	@grep -E '^commands: (router-only|FAIL)' $(COMMAND_CHECK)/bad.log
	@echo "commands bad: the router's command is caught, as it must be"

# Shift through every chain of the top. The slices' chains pass straight through the top's scan ports, and the
# top's own chains need the record that the top's stitching writes.
SCAN_SHIFT_TOP := $(CHECKS)/scan_shift_top
SCAN_SHIFT_TOP_NETLIST ?= $(firstword $(wildcard $(CHECKED_TOP)/final.v $(TOP_RUN)/layout/final.v $(CHECKED_TOP)/stitched.v) \
  build/synth/rtu.v)
TOP_SCAN_RECORD := $(CHECKED_TOP)/scan_chains.tsv

scan-shift-top: $(CHECKS)/cells_lvt.v
	@mkdir -p $(SCAN_SHIFT_TOP)
	@test -f $(TOP_SCAN_RECORD) || echo "scan shift top: $(TOP_SCAN_RECORD) does not exist, the top is not stitched yet"
	@echo "scan shift top: $(SCAN_SHIFT_TOP_NETLIST) with $(CHECKED_SLICE)/final.v"
	@$(call four_state,scan_shift_top_tb,rtl/rtu_pkg.sv checks/scan_shift_top_tb.sv $(RESET_MODELS) \
	  $(SCAN_SHIFT_TOP_NETLIST) $(CHECKED_SLICE)/final.v,$(SCAN_SHIFT_TOP)/shift.log, \
	  +slice_chains=$(CHECKED_SLICE)/scan_chains.tsv $(if $(wildcard $(TOP_SCAN_RECORD)),+top_chains=$(TOP_SCAN_RECORD))) \
	  || { grep -E 'scan shift top: (no record|chain .*, cycle|FAIL)' $(SCAN_SHIFT_TOP)/shift.log \
	         || tail -5 $(SCAN_SHIFT_TOP)/shift.log; \
	       grep -c ', 0 wrong$$' $(SCAN_SHIFT_TOP)/shift.log | sed 's/^/scan shift top: chains passed: /'; exit 1; }
	@grep -E '^scan shift top: PASS' $(SCAN_SHIFT_TOP)/shift.log

# Open one link of a chain in a copy of the top's netlist, and pass only if the shift then fails.
TOP_SCAN_CUT_CHAIN ?= 25
TOP_SCAN_CUT_POSITION ?= 60

scan-shift-top-cut: $(CHECKS)/cells_lvt.v
	@mkdir -p $(SCAN_SHIFT_TOP)
	tclsh tests/scan_shift/cut_chain.tcl $(SCAN_SHIFT_TOP_NETLIST) $(CHECKED_TOP)/scan_order.tsv \
	  $(TOP_SCAN_CUT_CHAIN) $(TOP_SCAN_CUT_POSITION) $(SCAN_SHIFT_TOP)/cut.v
	@if $(call four_state,scan_shift_top_tb,rtl/rtu_pkg.sv checks/scan_shift_top_tb.sv $(RESET_MODELS) \
	    $(SCAN_SHIFT_TOP)/cut.v $(CHECKED_SLICE)/final.v,$(SCAN_SHIFT_TOP)/cut.log, \
	    +slice_chains=$(CHECKED_SLICE)/scan_chains.tsv +top_chains=$(TOP_SCAN_RECORD)); then \
	  echo "scan shift top: the cut chain passed, so the test misses a break"; exit 1; \
	fi
	@grep -E 'scan shift top: (chain +$(TOP_SCAN_CUT_CHAIN),|FAIL)' $(SCAN_SHIFT_TOP)/cut.log
	@echo "scan shift top: the cut chain fails, as it must"
