# Botein-RTU build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

# Threshold flavours that synthesis maps into and layout repairs with. SLVT is added only where timing needs it.
CELL_VT ?= RVT LVT
export CELL_VT

SLICE := build/slice
# Checks read the layouts in these folders. The ECO's checks name its own on make's command line.
CHECKED_SLICE ?= $(SLICE)
CHECKED_TOP ?= $(TOP)
SLICE_SDC := constraints/rtu_slice.sdc constraints/rtu_slice.func.sdc constraints/rtu_slice.shift.sdc
TOP_SDC := constraints/rtu.sdc constraints/rtu.func.sdc constraints/rtu.shift.sdc
RTL := $(sort $(wildcard rtl/*.sv))

include tools/tools.mk

# Rewrite a stamp only when the checksum of its inputs changes, so that stages follow content, not dates.
define stamp
@mkdir -p $(@D)
@{ echo "$(CELL_VT)"; sha256sum $(1); } > $@.new
@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

.PHONY: all synth synth-slice synth-top slice floorplan-slice pdn-slice scan-slice place-slice views-slice \
        image-slice early-slice clean-slice FORCE
FORCE:

all: slice synth-top

# synthesis
synth: synth-slice synth-top
synth-slice: build/synth/rtu_slice.v
synth-top: build/synth/rtu.v

build/synth/rtu_slice.sha: FORCE
	$(call stamp,$(RTL) $(SLICE_SDC) tools/synth.tcl tools/tools.mk)

build/synth/rtu.sha: FORCE
	$(call stamp,$(RTL) $(TOP_SDC) tools/synth.tcl tools/tools.mk)

build/synth/rtu_slice.v: build/synth/rtu_slice.sha
	@echo "synth: rtu_slice"
	$(call synthesize,rtu_slice)
	tclsh flow/slice/cell_counts.tcl $@

build/synth/rtu.v: build/synth/rtu.sha
	@echo "synth: rtu, with rtu_slice as a black box"
	$(call synthesize,rtu,rtu_slice)
	tclsh flow/slice/cell_counts.tcl $@

# slice layout, one stage a target
SLICE_SCRIPTS := flow/slice/settings.tcl tools/router_steps.tcl

slice: place-slice views-slice image-slice
floorplan-slice: $(SLICE)/floorplan.def
pdn-slice: $(SLICE)/pdn.def
scan-slice: $(SLICE)/scan.def
place-slice: $(SLICE)/placed.def
# The top's flow starts from these views of the routed slice.
SLICE_VIEWS := $(SLICE)/rtu_slice.lef $(SLICE)/rtu_slice_SS.lib $(SLICE)/rtu_slice_TT.lib $(SLICE)/rtu_slice_FF.lib
views-slice: $(SLICE_VIEWS)
image-slice: $(SLICE)/placed.png

$(SLICE)/floorplan.sha: build/synth/rtu_slice.v FORCE
	$(call stamp,build/synth/rtu_slice.v $(SLICE_SDC) $(SLICE_SCRIPTS) flow/slice/floorplan.tcl)

$(SLICE)/floorplan.def: $(SLICE)/floorplan.sha
	@echo "layout: slice floorplan"
	$(call layout,flow/slice/floorplan.tcl,$(SLICE)/floorplan.log)

$(SLICE)/pdn.sha: $(SLICE)/floorplan.def FORCE
	$(call stamp,$(SLICE)/floorplan.def $(SLICE_SCRIPTS) flow/slice/pdn.tcl)

$(SLICE)/pdn.def: $(SLICE)/pdn.sha
	@echo "layout: slice power grid"
	$(call layout,flow/slice/pdn.tcl,$(SLICE)/pdn.log)

$(SLICE)/scan.sha: $(SLICE)/pdn.def FORCE
	$(call stamp,$(SLICE)/pdn.def $(SLICE_SCRIPTS) flow/slice/scan_swap.tcl)

$(SLICE)/scan.def: $(SLICE)/scan.sha
	@echo "layout: slice scan flop swap"
	$(call layout,flow/slice/scan_swap.tcl,$(SLICE)/scan.log)

$(SLICE)/placed.sha: $(SLICE)/scan.def FORCE
	$(call stamp,$(SLICE)/scan.def $(SLICE_SDC) $(SLICE_SCRIPTS) flow/slice/place.tcl)

$(SLICE)/placed.def: $(SLICE)/placed.sha
	@echo "layout: slice placement"
	$(call layout,flow/slice/place.tcl,$(SLICE)/place.log)

$(SLICE)/views.sha: $(SLICE)/final.def FORCE
	$(call stamp,$(SLICE)/final.def $(SLICE_SDC) $(SLICE_SCRIPTS) flow/slice/views.tcl)

$(SLICE)/rtu_slice_SS.lib $(SLICE)/rtu_slice.lef &: $(SLICE)/views.sha
	@echo "layout: slice abstract and slow view"
	$(call layout,flow/slice/views.tcl,$(SLICE)/views_SS.log,VIEW_CORNER=SS)

$(SLICE)/rtu_slice_TT.lib: $(SLICE)/views.sha
	@echo "layout: slice typical view"
	$(call layout,flow/slice/views.tcl,$(SLICE)/views_TT.log,VIEW_CORNER=TT)

$(SLICE)/rtu_slice_FF.lib: $(SLICE)/views.sha
	@echo "layout: slice fast view"
	$(call layout,flow/slice/views.tcl,$(SLICE)/views_FF.log,VIEW_CORNER=FF)

$(SLICE)/placed.png: $(SLICE)/placed.def flow/slice/image.tcl
	@echo "picture: $@"
	$(call picture,$<,$@)

# constraints and taps of the placed slice
early-slice: $(SLICE)/placed.def
	signoff run signoff/rtu_slice.toml --early $<

clean-slice:
	rm -rf $(SLICE)

-include flow/slice_backend.mk
include flow/ci.mk
-include flow/top.mk
include flow/handoff.mk
-include tb/bench.mk
include flow/signoff.mk
include flow/eco_kit.mk
include flow/eco.mk
include flow/spares.mk
include flow/metal_trial.mk
include tools/unit_cells.mk
include flow/cells.mk
include flow/activity.mk
include flow/measure.mk
