# Top layout, one stage a target

include tools/top.mk

TOP := build/top
TOP_SCRIPTS := flow/top/settings.tcl tools/router_steps.tcl
TOP_SLICE_VIEWS := $(SLICE)/rtu_slice.lef $(SLICE)/rtu_slice_SS.lib
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
SLICE_CHECK_DEF ?= $(SLICE)/placed.def

.PHONY: top floorplan-top pdn-top place-top groute-top image-top check-spine clean-top unit-pins check-pdn-bad \
        check-floorplan check-floorplan-slice check-floorplan-top check-floorplan-bad \
        check-floorplan-bad-top

top: groute-top image-top check-spine
floorplan-top: $(TOP)/floorplan.def
pdn-top: $(TOP)/pdn.def
place-top: $(TOP)/placed.def
groute-top: $(TOP)/groute.def
image-top: $(TOP)/placed.png $(TOP)/congestion.png

# floorplan: die, slices, rows and taps
$(TOP)/floorplan.sha: build/synth/rtu.v $(TOP_SLICE_VIEWS) FORCE
	$(call stamp,build/synth/rtu.v $(TOP_SLICE_VIEWS) $(TOP_SDC) $(TOP_SCRIPTS) flow/top/floorplan.tcl)

$(TOP)/floorplan.def: $(TOP)/floorplan.sha
	@echo "layout: top floorplan"
	$(call top_layout,flow/top/floorplan.tcl,$(TOP)/floorplan.log)

# power grid and bump feed points
$(TOP)/pdn.sha: $(TOP)/floorplan.def FORCE
	$(call stamp,$(TOP)/floorplan.def $(TOP_SCRIPTS) flow/top/pdn.tcl)

$(TOP)/pdn.def $(TOP)/bumps.toml &: $(TOP)/pdn.sha
	@echo "layout: top power grid"
	$(call top_layout,flow/top/pdn.tcl,$(TOP)/pdn.log)

# Place the unit's pins on the floorplan and lock them. flow/top/unit_pins.tcl is generated and committed.
unit-pins: $(TOP)/floorplan.def
	@echo "layout: unit pins"
	$(call top_layout,flow/top/pins.tcl,$(TOP)/pins.log)
	python3 flow/top/pin_lock.py $(TOP)/pins.def "flow/top/pins.tcl on the top floorplan (make unit-pins)" \
	  flow/top/unit_pins.tcl

# The grid step must stop on a slice width that leaves no M7 strap offset clear of the slice edges, here 2,536
# sites (136.944 um) in place of the slice's own.
BAD_WIDTH := $(TOP)/bad_width
check-pdn-bad: export SLICE_BUILD = $(BAD_WIDTH)/slice
check-pdn-bad: export TOP_BUILD = $(BAD_WIDTH)/top
check-pdn-bad: $(TOP_SLICE_VIEWS) $(SLICE)/rtu_slice_TT.lib $(SLICE)/rtu_slice_FF.lib build/synth/rtu.v
	@mkdir -p $(BAD_WIDTH)/slice $(BAD_WIDTH)/top
	sed -E 's/^  SIZE [0-9.]+ BY/  SIZE 136.944 BY/' $(SLICE)/rtu_slice.lef > $(BAD_WIDTH)/slice/rtu_slice.lef
	cp $(SLICE)/rtu_slice_SS.lib $(SLICE)/rtu_slice_TT.lib $(SLICE)/rtu_slice_FF.lib $(BAD_WIDTH)/slice/
	$(call top_layout,flow/top/floorplan.tcl,$(BAD_WIDTH)/floorplan.log)
	-$(call top_layout,flow/top/pdn.tcl,$(BAD_WIDTH)/pdn.log)
	@if grep -q "no M7 strap offset clears every slice edge" $(BAD_WIDTH)/pdn.log && [ ! -e $(BAD_WIDTH)/top/pdn.def ]; then \
	  echo "check-pdn-bad: the grid step stopped on the bad slice width, as it must"; \
	else \
	  echo "check-pdn-bad: the grid step did not stop on the bad slice width"; exit 1; \
	fi

# pins, placement and repair at the slow corner
$(TOP)/placed.sha: $(TOP)/pdn.def FORCE
	$(call stamp,$(TOP)/pdn.def $(TOP_SLICE_VIEWS) $(TOP_SDC) $(TOP_SCRIPTS) flow/top/place.tcl flow/top/unit_pins.tcl)

$(TOP)/placed.def: $(TOP)/placed.sha
	@echo "layout: top placement"
	$(call top_layout,flow/top/place.tcl,$(TOP)/place.log)

# global route of the spine
$(TOP)/groute.sha: $(TOP)/placed.def FORCE
	$(call stamp,$(TOP)/placed.def $(TOP_SLICE_VIEWS) $(TOP_SDC) $(TOP_SCRIPTS) flow/top/groute.tcl)

$(TOP)/groute.def $(TOP)/congestion.rpt &: $(TOP)/groute.sha
	@echo "layout: top global route"
	$(call top_layout,flow/top/groute.tcl,$(TOP)/groute.log)
	$(call top_layout_summary,$(TOP)/groute.log)

# The spine must route with no overflow.
check-spine: $(TOP)/groute.def
	@grep -E '^groute: ([0-9]+ overflowing|busiest)' $(TOP)/groute.log
	@grep -q '^groute: 0 overflowing gcells' $(TOP)/groute.log

# pictures
$(TOP)/placed.png: $(TOP)/placed.def flow/top/picture.tcl
	@echo "picture: $@"
	$(call top_picture,$<,$@)

$(TOP)/congestion.png: $(TOP)/groute.def $(TOP)/congestion.rpt flow/top/picture.tcl
	@echo "picture: $@"
	$(call top_picture,$<,$@,$(TOP)/congestion.rpt)

# Hold both levels' placed designs to the floorplan and scan rules. Give
# SLICE_CHECK_DEF the stitched slice to have its chains traced.
CHECK_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef \
  $(foreach flavour,$(patsubst %VT,%,$(CELL_VT)),$(KIT_LEF)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
CHECK_SLICE := python3 flow/check_floorplan.py --level slice --package rtl/rtu_pkg.sv \
  $(addprefix --lef ,$(CHECK_LEFS) $(KIT_LEF)/fakeram7_128x64.lef $(KIT_LEF)/fakeram_256x64.lef) \
  --settings flow/slice/settings.tcl --netlist build/synth/rtu_slice.v
CHECK_TOP := python3 flow/check_floorplan.py --level top --package rtl/rtu_pkg.sv \
  $(addprefix --lef ,$(CHECK_LEFS) $(SLICE)/rtu_slice.lef) --settings flow/top/settings.tcl

check-floorplan-slice:
	$(CHECK_SLICE) --def $(SLICE_CHECK_DEF)

TOP_CHECK_DEF ?= $(TOP)/placed.def

check-floorplan-top:
	$(CHECK_TOP) --def $(TOP_CHECK_DEF)

check-floorplan:
	@status=0; \
	$(CHECK_SLICE) --def $(SLICE_CHECK_DEF) || status=1; \
	$(CHECK_TOP) --def $(TOP_CHECK_DEF) $(if $(SPARE_RECORD),--record $(SPARE_RECORD)) || status=1; \
	exit $$status

# The check must fail on a moved pin and on a turned macro, each made afresh
# from a placed design, and each on its own rule. CI has the placed slice; the
# top's faults need the placed top.
# $(call bad_floorplan,CHECK,GOOD DEF,FOLDER,FAULT:RULE ...)
define bad_floorplan
@mkdir -p $(3)
@status=0; \
for fault in $(4); do \
  kind=$${fault%%:*}; rule=$$(echo $${fault#*:} | tr _ ' '); \
  python3 flow/bad_floorplan.py $(2) $$kind $(3)/$$kind.def || { status=1; continue; }; \
  $(1) --def $(3)/$$kind.def > $(3)/$$kind.log; code=$$?; cat $(3)/$$kind.log; \
  if [ $$code -ne 0 ] && grep -q "FAIL $$rule:" $(3)/$$kind.log; then \
    echo "check-floorplan-bad: $$kind failed the rule $$rule, as it must"; \
  else \
    echo "check-floorplan-bad: $$kind was not caught"; status=1; \
  fi; \
done; \
exit $$status
endef

check-floorplan-bad:
	$(call bad_floorplan,$(CHECK_SLICE),$(SLICE_CHECK_DEF),$(SLICE)/bad_floorplan,north-pin-south:pin_sides turned-sram:orientation)

check-floorplan-bad-top:
	$(call bad_floorplan,$(CHECK_TOP),$(TOP)/placed.def,$(TOP)/bad_floorplan,west-pin-east:pin_sides turned-slice:orientation)

clean-top:
	rm -rf $(TOP)/floorplan.* $(TOP)/pdn.* $(TOP)/placed* $(TOP)/groute* $(TOP)/congestion* $(TOP)/bumps.toml \
	  $(TOP)/bad_floorplan $(TOP)/*.rpt

# Top back end: scan, clock tree, routing, GDS

.PHONY: scan-top stitch-top spares-top cts-top route-top gds-top final-image-top backend-top clean-backend-top power-typical-top

backend-top: route-top gds-top final-image-top
scan-top: $(TOP)/scan.def
stitch-top: $(TOP)/stitched.def
spares-top: $(TOP)/spares.def
cts-top: $(TOP)/cts.def
route-top: $(TOP)/final.def
gds-top: $(TOP)/final.gds
final-image-top: $(TOP)/final.png
TOP_SLICE_CORNERS := $(TOP_SLICE_VIEWS) $(SLICE)/rtu_slice_FF.lib

# scan flop swap on the power grid's database
$(TOP)/scan.sha: $(TOP)/pdn.def FORCE
	$(call stamp,$(TOP)/pdn.def $(TOP_SCRIPTS) flow/top/scan_swap.tcl)

$(TOP)/scan.def: $(TOP)/scan.sha
	@echo "layout: top scan flop swap"
	$(call top_layout,flow/top/scan_swap.tcl,$(TOP)/scan.log)

# Placement starts from the swapped flops. The private variable puts them into
# the placement stamp alone, not into the stamps of the stages ahead of it.
$(TOP)/placed.sha: $(TOP)/scan.def
$(TOP)/placed.sha: private TOP_SCRIPTS += $(TOP)/scan.def

# scan chains by location, after placement
$(TOP)/stitched.sha: $(TOP)/placed.def FORCE
	$(call stamp,$(TOP)/placed.def $(TOP_SLICE_VIEWS) $(TOP_SDC) $(TOP_SCRIPTS) flow/top/scan_stitch.tcl)

$(TOP)/stitched.def $(TOP)/stitched.v $(TOP)/scan_chains.tsv $(TOP)/stitch_order.tsv &: $(TOP)/stitched.sha
	@echo "layout: top scan stitching"
	$(call top_backend,flow/top/scan_stitch.tcl,$(TOP)/stitch.log)

# spare cells on the plan's grid
$(TOP)/spares.sha: $(TOP)/stitched.def FORCE
	$(call stamp,$(TOP)/stitched.def $(TOP_SLICE_VIEWS) $(TOP_SDC) $(TOP_SCRIPTS) flow/spare_plan.tsv flow/spares.tcl \
	  flow/top/spares.tcl)

$(TOP)/spares.def: $(TOP)/spares.sha
	@echo "layout: top spare cells"
	$(call top_backend,flow/top/spares.tcl,$(TOP)/spares.log)

# clock trees and repair at both corners
$(TOP)/cts.sha: $(TOP)/spares.def FORCE
	$(call stamp,$(TOP)/spares.def $(TOP)/stitch_order.tsv $(TOP_SLICE_CORNERS) $(TOP_SDC) $(TOP_SCRIPTS) \
	  flow/top/clock_tree.tcl flow/top/cts.tcl flow/scan_reorder.tcl)

# The tree step reorders the chains by clock arrival and writes the final order record.
$(TOP)/cts.def $(TOP)/scan_order.tsv &: $(TOP)/cts.sha
	@echo "layout: top clock trees"
	$(call top_backend,flow/top/cts.tcl,$(TOP)/cts.log)

# global and detailed routing
$(TOP)/route.sha: $(TOP)/cts.def FORCE
	$(call stamp,$(TOP)/cts.def $(TOP_SLICE_CORNERS) $(TOP_SDC) $(TOP_SCRIPTS) flow/top/clock_tree.tcl flow/top/route.tcl)

$(TOP)/routed.odb: $(TOP)/route.sha
	@echo "layout: top routing"
	$(call top_backend,flow/top/route.tcl,$(TOP)/route.log)

# power recovery on paths with slack, fill
TOP_RECOVERED := $(TOP)/recovered
$(TOP)/recover.sha: $(TOP)/routed.odb FORCE
	$(call stamp,$(TOP)/routed.odb $(TOP_SLICE_CORNERS) $(TOP_SDC) $(TOP_SCRIPTS) $(RECOVERY_SCRIPTS) \
	  flow/top/clock_tree.tcl flow/top/recover.tcl)

$(TOP_RECOVERED)/final.def &: $(TOP)/recover.sha
	@echo "layout: top power recovery"
	$(call top_backend,flow/top/recover.tcl,$(TOP)/recover.log)

# sign-off's parasitics of the recovered layout, from sign-off's own extraction alone
$(TOP_RECOVERED)/signoff/parasitics/SS.spef $(TOP_RECOVERED)/signoff/parasitics/FF.spef &: $(TOP_RECOVERED)/final.def
	@echo "layout: sign-off's parasitics of the recovered top"
	signoff run signoff/rtu.toml -D top=$(TOP_RECOVERED) --only parasitics --out $(TOP_RECOVERED)/signoff \
	  > $(TOP_RECOVERED)/signoff.log 2>&1 || { tail -20 $(TOP_RECOVERED)/signoff.log; exit 1; }
	grep -E '^(PASS|FAIL|SIGNOFF)' $(TOP_RECOVERED)/signoff.log

# sign-off's parasitics of the routed slice, from sign-off's own extraction alone, for the clock trim
$(SLICE)/signoff/parasitics/SS.spef $(SLICE)/signoff/parasitics/FF.spef &: $(SLICE)/final.def
	@echo "layout: sign-off's parasitics of the slice"
	signoff run signoff/rtu_slice.toml --only parasitics --out $(SLICE)/signoff \
	  > $(SLICE)/signoff.log 2>&1 || { tail -20 $(SLICE)/signoff.log; exit 1; }
	grep -E '^(PASS|FAIL|SIGNOFF)' $(SLICE)/signoff.log

# sequential views whose clock gate arcs hold in every state, as the flat timing reads them
TOP_TRIM_LIBERTY := $(TOP)/trim_liberty
TOP_TRIM_LIBERTY_FILES := $(foreach flavour,RVT LVT SLVT,$(foreach corner,SS FF, \
  $(TOP_TRIM_LIBERTY)/asap7sc7p5t_SEQ_$(flavour)_$(corner)_nldm_220123.lib))
$(TOP_TRIM_LIBERTY)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	@mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@
	@! cmp -s $< $@ || { echo "trim: no clock gate condition found in $<"; rm $@; exit 1; }

# Clock trim: the route stage balances the register branches against the slices on the flow's extraction,
# which reads the west slices earlier against their partner top registers than sign-off's does. In flat timing
# of the recovered layout, with both levels' sign-off parasitics, the trunk cells below the split, the trim
# buffers and the taps are resized until each slice stands within 2 ps of its partners at SS and FF, where it
# can. The round applies the new masters.
$(TOP)/trim.sha: $(TOP_RECOVERED)/signoff/parasitics/SS.spef $(SLICE)/signoff/parasitics/SS.spef FORCE
	$(call stamp,$(TOP_RECOVERED)/final.v $(TOP_RECOVERED)/signoff/parasitics/SS.spef \
	  $(TOP_RECOVERED)/signoff/parasitics/FF.spef $(SLICE)/final.v $(SLICE)/signoff/parasitics/SS.spef \
	  $(SLICE)/signoff/parasitics/FF.spef $(TOP_SDC) $(TOP_SCRIPTS) eco/eco_steps.tcl eco/banned_cells.txt \
	  eco/replacements.txt eco/clock_trim.tcl)

$(TOP)/clock_trim.tsv: $(TOP)/trim.sha $(TOP_TRIM_LIBERTY_FILES)
	@echo "layout: top clock trim in flat timing of the recovered layout"
	TRIM_TOP_NETLIST=$(TOP_RECOVERED)/final.v TRIM_TOP_PARASITICS=$(TOP_RECOVERED)/signoff/parasitics \
	  TRIM_SLICE_NETLIST=$(SLICE)/final.v TRIM_SLICE_PARASITICS=$(SLICE)/signoff/parasitics \
	  TRIM_LIBERTY=$(TOP_TRIM_LIBERTY) TRIM_TABLE=$@ TRIM_LIMIT=$(ARRIVAL_LIMIT) \
	  $(call top_backend,eco/clock_trim.tcl,$(TOP)/clock_trim.log)

# Apply the trim, repair setup and keep hold on those parasitics, route the changes and fill.
$(TOP)/round.sha: $(TOP_RECOVERED)/signoff/parasitics/SS.spef $(TOP)/clock_trim.tsv FORCE
	$(call stamp,$(TOP_RECOVERED)/final.def $(TOP_RECOVERED)/signoff/parasitics/SS.spef \
	  $(TOP_RECOVERED)/signoff/parasitics/FF.spef $(TOP)/clock_trim.tsv $(TOP_SLICE_CORNERS) $(TOP_SDC) \
	  $(TOP_SCRIPTS) $(RECOVERY_SCRIPTS) tools/round_steps.tcl flow/top/round.tcl)

$(TOP)/final.def $(TOP)/final.v &: $(TOP)/round.sha
	@echo "layout: top round on sign-off's parasitics"
	$(call top_backend,flow/top/round.tcl,$(TOP)/round.log)
	python3 checks/m7_over_slices.py $(TOP)/final.def $(SLICE)/rtu_slice.lef

# GDS, with the kit's cells and the routed slice merged by KLayout
$(TOP)/gds.sha: $(TOP)/final.def $(SLICE)/final.gds FORCE
	$(call stamp,$(TOP)/final.def $(SLICE)/final.gds $(SLICE)/rtu_slice.lef flow/top/gds.py)

$(TOP)/final.gds: $(TOP)/gds.sha
	@echo "layout: top GDS"
	$(PYTHON_EXE) flow/top/gds.py $(TOP)/final.def $(SLICE)/rtu_slice.lef $(SLICE)/final.gds $@ > $(TOP)/gds.log 2>&1 \
	  || { tail -20 $(TOP)/gds.log; exit 1; }
	grep '^gds: ' $(TOP)/gds.log

$(TOP)/final.png: $(TOP)/final.def flow/top/picture.tcl
	@echo "picture: $@"
	PICTURE_ROUTED=1 $(call top_picture,$<,$@)

# picture of the routed top for the README, generated and committed
doc/images/rtu.png: $(TOP)/final.png
	@mkdir -p $(@D)
	cp $< $@

clean-top: clean-backend-top
clean-backend-top:
	rm -rf $(TOP)/scan.* $(TOP)/stitch* $(TOP)/scan_*.tsv $(TOP)/spares.* $(TOP)/cts.* $(TOP)/route.* $(TOP)/grouted.* \
	  $(TOP)/route_* $(TOP)/routed.* $(TOP)/recover.* $(TOP)/recover_* $(TOP_RECOVERED) $(TOP)/trim.* \
	  $(TOP)/clock_trim.* $(TOP_TRIM_LIBERTY) $(TOP)/round.* $(TOP)/round_* $(TOP)/final.* $(TOP)/final_* $(TOP)/gds.*

# Power at TT of a routed top database, by default the final one: make power-typical-top POWER_DATABASE=...
power-typical-top:
	@echo "power: top at TT"
	POWER_LEVEL=top POWER_DATABASE=$(or $(POWER_DATABASE),$(TOP)/final.odb) \
	  $(call top_layout,checks/power_typical.tcl,$(TOP)/power_typical.log)
