# Tool commands of the measurements

# hold buffers of a routed level by class: $(call hold_buffers,LEVEL,DATABASE,LOG[,ENVIRONMENT])
define hold_buffers
$(4) HOLD_LEVEL=$(1) HOLD_DATABASE=$(2) CELL_VT="$(CELL_VT)" laypnr -threads 1 -exit checks/hold_buffers.tcl > $(3) 2>&1 \
  || { grep 'FAIL' $(3) || tail -5 $(3); exit 1; }
grep '^hold buffers [st]' $(3)
endef

# hold slack by class before the clock tree step's repair, on a copy of the stitched database:
# $(call hold_before_repair,LEVEL,LOG,ENVIRONMENT)
define hold_before_repair
$(3) HOLD_LEVEL=$(1) CELL_VT="$(CELL_VT)" laypnr -exit checks/hold_before_repair.tcl > $(2) 2>&1 \
  || { grep 'FAIL' $(2) || tail -5 $(2); exit 1; }
grep -E '^hold (slack|before repair)' $(2)
endef

# slack of a routed level on the flow's own extraction: $(call flow_slack,LEVEL,DATABASE,LOG[,ENVIRONMENT])
define flow_slack
$(4) SLACK_LEVEL=$(1) SLACK_DATABASE=$(2) CELL_VT="$(CELL_VT)" laypnr -exit checks/flow_slack.tcl > $(3) 2>&1 \
  || { grep 'FAIL' $(3) || tail -5 $(3); exit 1; }
grep '^flow slack' $(3)
endef

# register clock pin power of one level from a power run: $(call register_clock_power,RUN,DATABASE,LOG[,ENVIRONMENT])
define register_clock_power
$(4) POWER_RUN=$(1) POWER_DATABASE=$(2) CELL_VT="$(CELL_VT)" laypnr -threads 1 -exit checks/register_clock_power.tcl > $(3) 2>&1 \
  || { grep 'FAIL' $(3) || tail -5 $(3); exit 1; }
grep '^register clock power' $(3)
endef

# clock arrivals of every slice copy against its top registers in flat timing, one corner a session:
# $(call clock_arrivals,CORNER,LIMIT,LOG)
define clock_arrivals
FLAT_MODE=func FLAT_CORNER=$(1) FLAT_TOP_NETLIST=$(ARRIVAL_TOP_NETLIST) FLAT_TOP_SPEF=$(ARRIVAL_TOP_PARASITICS)/$(1).spef \
  FLAT_SLICE_NETLIST=$(ARRIVAL_SLICE_NETLIST) FLAT_SLICE_SPEF=$(ARRIVAL_SLICE_PARASITICS)/$(1).spef \
  FLAT_LIBERTY=$(CHECK_LIBERTY) FLAT_KIT_LIB=$(KIT_LIBERTY) ARRIVAL_LIMIT=$(2) SPARE_RECORD=$(SPARE_RECORD) \
  laypnr -threads $(THREADS) -no_splash -exit checks/clock_arrivals.tcl > $(3) 2>&1
endef

# figures that size an outline, from one level's layout: $(call outline_figures,LEVEL,DATABASE,LOG[,ENVIRONMENT])
define outline_figures
$(4) OUTLINE_LEVEL=$(1) OUTLINE_DATABASE=$(2) OUTLINE_ADJUSTMENT=$(OUTLINE_ADJUSTMENT) \
  laypnr -threads $(THREADS) -no_splash -exit checks/outline_figures.tcl > $(3) 2>&1 \
  || { grep 'FAIL' $(3) || tail -5 $(3); exit 1; }
grep '^outline' $(3)
endef

# Outline figures of a build's slice and top. Name another build's folders, its synthesis folder or another
# stage on make's command line to measure it. OUTLINE_ADJUSTMENT replaces the route stage's layer adjustment.
OUTLINE_SLICE ?= $(SLICE)
OUTLINE_TOP ?= $(TOP)
OUTLINE_SYNTH ?= build/synth
OUTLINE_STAGE ?= final
OUTLINE_ADJUSTMENT ?=
OUTLINE_FIGURES ?= $(MEASURE)/outline

.PHONY: outline-figures
outline-figures:
	@mkdir -p $(OUTLINE_FIGURES)
	@$(call outline_figures,slice,$(OUTLINE_SLICE)/$(OUTLINE_STAGE).odb,$(OUTLINE_FIGURES)/slice.log, \
	  OUTLINE_NETLIST=$(OUTLINE_SYNTH)/rtu_slice.v)
	@$(call outline_figures,top,$(OUTLINE_TOP)/$(OUTLINE_STAGE).odb,$(OUTLINE_FIGURES)/top.log)

# clock branches of every slice copy and its partner top registers in flat timing, one corner a session:
# $(call clock_branches,CORNER,LOG)
define clock_branches
FLAT_CORNER=$(1) FLAT_TOP_NETLIST=$(ARRIVAL_TOP_NETLIST) FLAT_TOP_SPEF=$(ARRIVAL_TOP_PARASITICS)/$(1).spef \
  FLAT_SLICE_NETLIST=$(ARRIVAL_SLICE_NETLIST) FLAT_SLICE_SPEF=$(ARRIVAL_SLICE_PARASITICS)/$(1).spef \
  FLAT_LIBERTY=$(CHECK_LIBERTY) FLAT_KIT_LIB=$(KIT_LIBERTY) \
  laypnr -threads $(THREADS) -no_splash -exit checks/clock_branches.tcl > $(2) 2>&1
endef
