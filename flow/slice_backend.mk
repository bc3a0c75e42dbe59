# Slice back end, one stage a target

include tools/scan_shift.mk

RECOVERY_SCRIPTS := flow/power_recovery.tcl eco/banned_cells.txt

.PHONY: stitch-slice spares-slice cts-slice route-slice gds-slice final-image-slice backend-slice power-typical-slice

backend-slice: route-slice gds-slice views-slice final-image-slice
stitch-slice: $(SLICE)/stitched.def
spares-slice: $(SLICE)/spares.def
cts-slice: $(SLICE)/cts.def
route-slice: $(SLICE)/final.def
gds-slice: $(SLICE)/final.gds
final-image-slice: $(SLICE)/final.png

# scan chains by location, after the first placement
$(SLICE)/stitched.sha: $(SLICE)/placed.def FORCE
	$(call stamp,$(SLICE)/placed.def $(SLICE_SDC) $(SLICE_SCRIPTS) flow/slice/scan_stitch.tcl)

$(SLICE)/stitched.def $(SLICE)/stitched.v $(SLICE)/scan_chains.tsv $(SLICE)/stitch_order.tsv &: $(SLICE)/stitched.sha
	@echo "layout: slice scan stitching"
	$(call layout,flow/slice/scan_stitch.tcl,$(SLICE)/stitch.log)

# spare cells on the plan's grid
$(SLICE)/spares.sha: $(SLICE)/stitched.def FORCE
	$(call stamp,$(SLICE)/stitched.def $(SLICE_SDC) $(SLICE_SCRIPTS) flow/spare_plan.tsv flow/spares.tcl \
	  flow/slice/spares.tcl)

$(SLICE)/spares.def: $(SLICE)/spares.sha
	@echo "layout: slice spare cells"
	$(call layout,flow/slice/spares.tcl,$(SLICE)/spares.log)

# clock tree and repair at both corners
$(SLICE)/cts.sha: $(SLICE)/spares.def FORCE
	$(call stamp,$(SLICE)/spares.def $(SLICE)/stitch_order.tsv $(SLICE_SDC) $(SLICE_SCRIPTS) flow/slice/cts.tcl \
	  flow/scan_reorder.tcl)

# The tree step reorders the chains by clock arrival and writes the final order record.
$(SLICE)/cts.def $(SLICE)/scan_order.tsv &: $(SLICE)/cts.sha
	@echo "layout: slice clock tree"
	$(call layout,flow/slice/cts.tcl,$(SLICE)/cts.log)

# global and detailed routing
$(SLICE)/route.sha: $(SLICE)/cts.def FORCE
	$(call stamp,$(SLICE)/cts.def $(SLICE_SDC) $(SLICE_SCRIPTS) flow/slice/route.tcl)

$(SLICE)/routed.odb: $(SLICE)/route.sha
	@echo "layout: slice routing"
	$(call layout,flow/slice/route.tcl,$(SLICE)/route.log)

# power recovery on paths with slack, fill
$(SLICE)/recover.sha: $(SLICE)/routed.odb FORCE
	$(call stamp,$(SLICE)/routed.odb $(SLICE_SDC) $(SLICE_SCRIPTS) $(RECOVERY_SCRIPTS) flow/slice/recover.tcl)

$(SLICE)/final.def $(SLICE)/final.v &: $(SLICE)/recover.sha
	@echo "layout: slice power recovery"
	$(call layout,flow/slice/recover.tcl,$(SLICE)/recover.log)

# GDS, with the kit's cell layouts merged by KLayout
$(SLICE)/gds.sha: $(SLICE)/final.def FORCE
	$(call stamp,$(SLICE)/final.def flow/slice/gds.py)

$(SLICE)/final.gds: $(SLICE)/gds.sha
	@echo "layout: slice GDS"
	$(PYTHON_EXE) flow/slice/gds.py $(SLICE)/final.def $@ > $(SLICE)/gds.log 2>&1 || { tail -20 $(SLICE)/gds.log; exit 1; }
	grep '^gds: ' $(SLICE)/gds.log

$(SLICE)/final.png: $(SLICE)/final.def flow/slice/image.tcl
	@echo "picture: $@"
	$(call picture,$<,$@)

# small picture of the routed slice for the README, generated and committed
doc/images/rtu_slice.png: $(SLICE)/final.def flow/slice/image.tcl
	@mkdir -p $(@D)
	IMAGE_RESOLUTION=0.3 $(call picture,$<,$(SLICE)/readme.png)
	cp $(SLICE)/readme.png $@

# Power at TT of a routed slice database, by default the final one: make power-typical-slice POWER_DATABASE=...
power-typical-slice:
	@echo "power: slice at TT"
	$(call layout,checks/power_typical.tcl,$(SLICE)/power_typical.log,POWER_LEVEL=slice \
	  POWER_DATABASE=$(or $(POWER_DATABASE),$(SLICE)/final.odb))
