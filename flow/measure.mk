# Measurements of the routed levels

include tools/measure.mk

MEASURE := build/measure

# The layouts and kit update to measure, this checkout's by default. Name another build's folders on make's
# command line to measure it with this checkout's scripts.
MEASURE_SLICE ?= $(SLICE)
MEASURE_TOP ?= $(TOP)
MEASURE_ECO_SLICE ?= $(ECO_SLICE)
MEASURE_ECO_TOP ?= $(ECO_TOP)
MEASURE_KIT_ECO ?= $(KIT_ECO)
MEASURE_ECO_KIT = KIT_LIB_DIR=$(MEASURE_KIT_ECO)/lib/NLDM KIT_RULES=$(MEASURE_KIT_ECO)/rcx_patterns.rules \
  KIT_RC=$(MEASURE_KIT_ECO)/setRC.tcl

# sign-off runs with power and slack, a folder each, named as their configurations
MEASURE_RUNS ?= $(MEASURE)/signoff
SLACK_RUNS ?= $(MEASURE_RUNS)
MEASURE_CORES ?= 4
MEASURED_CONFIGURATIONS := rtu_slice rtu rtu_slice_eco rtu_eco

.PHONY: measure measure-signoff measure-power hold-buffers hold-before-repair flow-slack clock-arrivals \
        clock-arrivals-bad clock-branches check-power

# every measurement on runs that measure-signoff left
measure: measure-power hold-buffers hold-before-repair flow-slack clock-arrivals

# Power and slack of each configuration. Sign-off reads the layouts of the checkout that it runs in.
measure-signoff:
	@mkdir -p $(MEASURE_RUNS)
	@for name in $(MEASURED_CONFIGURATIONS); do \
	  echo "measure: sign-off power and slack of $$name"; \
	  signoff run signoff/$$name.toml --only power,slack -j $(MEASURE_CORES) --out $(MEASURE_RUNS)/$$name \
	    > $(MEASURE_RUNS)/$$name.log 2>&1 || { tail -5 $(MEASURE_RUNS)/$$name.log; exit 1; }; \
	  grep -E '^(PASS|FAIL|figures)' $(MEASURE_RUNS)/$$name.log; \
	done

# cell power by level and for the unit, and the registers' clock pins
measure-power:
	@mkdir -p $(MEASURE)/power
	python3 checks/power_figures.py --name frozen --slice $(MEASURE_RUNS)/rtu_slice --top $(MEASURE_RUNS)/rtu
	python3 checks/power_figures.py --name eco --slice $(MEASURE_RUNS)/rtu_slice_eco --top $(MEASURE_RUNS)/rtu_eco
	@$(call register_clock_power,$(MEASURE_RUNS)/rtu_slice,$(MEASURE_SLICE)/final.odb,$(MEASURE)/power/slice.log)
	@$(call register_clock_power,$(MEASURE_RUNS)/rtu,$(MEASURE_TOP)/final.odb,$(MEASURE)/power/top.log)
	@$(call register_clock_power,$(MEASURE_RUNS)/rtu_slice_eco,$(MEASURE_ECO_SLICE)/final.odb,$(MEASURE)/power/eco_slice.log, \
	  KIT_LIB_DIR=$(MEASURE_KIT_ECO)/lib/NLDM)
	@$(call register_clock_power,$(MEASURE_RUNS)/rtu_eco,$(MEASURE_ECO_TOP)/final.odb,$(MEASURE)/power/eco_top.log, \
	  KIT_LIB_DIR=$(MEASURE_KIT_ECO)/lib/NLDM)

# Cell power of the unit and the top's register clock pins from the sign-off runs that the checks read. Whole
# sign-off runs hold the power step.
POWER_NAME ?= unit
check-power:
	@mkdir -p $(CHECKS)/power
	python3 checks/power_figures.py --name $(POWER_NAME) --slice $(SLICE_RUN) --top $(TOP_RUN)
	@$(call register_clock_power,$(TOP_RUN),$(CHECKED_TOP)/final.odb,$(CHECKS)/power/top.log, \
	  KIT_LIB_DIR=$(KIT_LIBERTY) SPARE_RECORD=$(SPARE_RECORD))

# hold buffers by class after the clock tree step and after routing, and in the ECO
hold-buffers:
	@mkdir -p $(MEASURE)/hold
	@$(call hold_buffers,slice,$(MEASURE_SLICE)/cts.odb,$(MEASURE)/hold/slice_cts.log)
	@$(call hold_buffers,slice,$(MEASURE_SLICE)/final.odb,$(MEASURE)/hold/slice_final.log)
	@$(call hold_buffers,top,$(MEASURE_TOP)/cts.odb,$(MEASURE)/hold/top_cts.log,SLICE_BUILD=$(MEASURE_SLICE))
	@$(call hold_buffers,top,$(MEASURE_TOP)/final.odb,$(MEASURE)/hold/top_final.log,SLICE_BUILD=$(MEASURE_SLICE))
	@$(call hold_buffers,slice,$(MEASURE_ECO_SLICE)/final.odb,$(MEASURE)/hold/eco_slice_final.log,$(MEASURE_ECO_KIT))
	@$(call hold_buffers,top,$(MEASURE_ECO_TOP)/final.odb,$(MEASURE)/hold/eco_top_final.log, \
	  $(MEASURE_ECO_KIT) SLICE_BUILD=$(MEASURE_ECO_SLICE))

# Hold slack by class before the clock tree step's repair. This checkout's clock tree script runs on a copy
# of each stitched database and stops ahead of its repairs, so the flow's own folders stay as they are.
HOLD_COPY := $(MEASURE)/hold/copy
hold-before-repair:
	@rm -rf $(HOLD_COPY) && mkdir -p $(HOLD_COPY)/slice $(HOLD_COPY)/top
	cp $(MEASURE_SLICE)/stitched.odb $(MEASURE_SLICE)/stitch_order.tsv $(HOLD_COPY)/slice/
	@$(call hold_before_repair,slice,$(MEASURE)/hold/slice_before.log,SLICE_BUILD=$(HOLD_COPY)/slice)
	cp $(MEASURE_TOP)/stitched.odb $(MEASURE_TOP)/stitch_order.tsv $(HOLD_COPY)/top/
	@$(call hold_before_repair,top,$(MEASURE)/hold/top_before.log,TOP_BUILD=$(HOLD_COPY)/top SLICE_BUILD=$(MEASURE_SLICE))

# setup at SS and hold at FF on the flow's extraction, to set against sign-off's
flow-slack:
	@mkdir -p $(MEASURE)/slack
	@$(call flow_slack,slice,$(MEASURE_SLICE)/final.odb,$(MEASURE)/slack/slice.log)
	@$(call flow_slack,top,$(MEASURE_TOP)/final.odb,$(MEASURE)/slack/top.log,SLICE_BUILD=$(MEASURE_SLICE))
	@$(call flow_slack,slice,$(MEASURE_ECO_SLICE)/final.odb,$(MEASURE)/slack/eco_slice.log,$(MEASURE_ECO_KIT))
	@$(call flow_slack,top,$(MEASURE_ECO_TOP)/final.odb,$(MEASURE)/slack/eco_top.log,$(MEASURE_ECO_KIT) \
	  SLICE_BUILD=$(MEASURE_ECO_SLICE))
	python3 checks/slack_difference.py --flow $(MEASURE)/slack --runs $(SLACK_RUNS)

# Clock arrival of each slice copy against the top registers that it exchanges data with, in flat timing of
# the routed unit at SS and FF. It fails where a difference exceeds ARRIVAL_LIMIT ps.
ARRIVAL_LIMIT ?= 5
ARRIVAL_TOP_RUN ?= $(SLACK_RUNS)/rtu
ARRIVAL_SLICE_RUN ?= $(SLACK_RUNS)/rtu_slice
ARRIVAL_TOP_NETLIST ?= $(ARRIVAL_TOP_RUN)/layout/final.v
ARRIVAL_TOP_PARASITICS ?= $(ARRIVAL_TOP_RUN)/parasitics
ARRIVAL_SLICE_NETLIST ?= $(ARRIVAL_SLICE_RUN)/layout/final.v
ARRIVAL_SLICE_PARASITICS ?= $(ARRIVAL_SLICE_RUN)/parasitics
ARRIVALS := $(MEASURE)/arrivals

clock-arrivals: $(FLAT_LIBERTY_FILES)
	@mkdir -p $(ARRIVALS)
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
	  echo "clock arrivals: corner $$corner, limit $(ARRIVAL_LIMIT) ps"; \
	  $(call clock_arrivals,$${corner},$(ARRIVAL_LIMIT),$(ARRIVALS)/$${corner}.log) || status=1; \
	  grep '^clock arrivals' $(ARRIVALS)/$${corner}.log || tail -5 $(ARRIVALS)/$${corner}.log; \
	done; \
	exit $$status

# The same flat timing split into the column nodes, and the wire and cell delays below them, of each slice and
# of its partner top registers, with the trim buffers and tap of each register branch.
clock-branches: $(FLAT_LIBERTY_FILES)
	@mkdir -p $(ARRIVALS)
	@for corner in $(FLAT_CORNERS); do \
	  echo "clock branches: corner $$corner"; \
	  $(call clock_branches,$${corner},$(ARRIVALS)/branches_$${corner}.log) \
	    || { tail -5 $(ARRIVALS)/branches_$${corner}.log; exit 1; }; \
	  grep '^clock branches' $(ARRIVALS)/branches_$${corner}.log; \
	done

# The check must fail at FF when every slice must stand within 0.1 ps of its top registers.
clock-arrivals-bad: $(FLAT_LIBERTY_FILES)
	@mkdir -p $(ARRIVALS)
	@if $(call clock_arrivals,FF,0.1,$(ARRIVALS)/bad.log); then \
	  grep '^clock arrivals' $(ARRIVALS)/bad.log; echo "clock arrivals bad: a 0.1 ps limit passed"; exit 1; \
	fi
	@grep -E '^clock arrivals FF: FAIL' $(ARRIVALS)/bad.log
	@grep -q 'differ from their top registers by more than 0.1 ps' $(ARRIVALS)/bad.log \
	  || { echo "clock arrivals bad: the check failed for another reason"; exit 1; }
	@echo "clock arrivals bad: the 0.1 ps limit fails, as it must"
