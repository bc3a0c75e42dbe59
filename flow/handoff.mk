# Hand-off views of both levels

HANDOFF := build/handoff

.PHONY: handoff handoff-slice handoff-top

handoff: handoff-slice handoff-top

# GDS, netlist, abstract, timing views, parasitics and constraints of the slice
handoff-slice: $(SLICE)/final.gds $(SLICE)/final.v $(SLICE)/rtu_slice.lef \
               $(SLICE)/rtu_slice_SS.lib $(SLICE)/rtu_slice_TT.lib $(SLICE)/rtu_slice_FF.lib
	@rm -rf $(HANDOFF)/rtu_slice && mkdir -p $(HANDOFF)/rtu_slice
	cp $(SLICE)/final.gds $(HANDOFF)/rtu_slice/rtu_slice.gds
	cp $(SLICE)/final.v $(HANDOFF)/rtu_slice/rtu_slice.v
	cp $(SLICE)/rtu_slice.lef $(SLICE)/rtu_slice_SS.lib $(SLICE)/rtu_slice_TT.lib $(SLICE)/rtu_slice_FF.lib \
	  $(HANDOFF)/rtu_slice/
	cp constraints/rtu_slice.sdc constraints/rtu_slice.func.sdc constraints/rtu_slice.shift.sdc $(HANDOFF)/rtu_slice/
	$(call layout,flow/handoff_spef.tcl,$(HANDOFF)/rtu_slice/spef.log,HANDOFF_LEVEL=slice \
	  HANDOFF_SPEF=$(HANDOFF)/rtu_slice/rtu_slice.spef)
	@ls $(HANDOFF)/rtu_slice

# GDS, netlist, parasitics and constraints of the top
handoff-top: $(TOP)/final.gds $(TOP)/final.v
	@rm -rf $(HANDOFF)/rtu && mkdir -p $(HANDOFF)/rtu
	cp $(TOP)/final.gds $(HANDOFF)/rtu/rtu.gds
	cp $(TOP)/final.v $(HANDOFF)/rtu/rtu.v
	cp constraints/rtu.sdc constraints/rtu.func.sdc constraints/rtu.shift.sdc $(HANDOFF)/rtu/
	$(call layout,flow/handoff_spef.tcl,$(HANDOFF)/rtu/spef.log,HANDOFF_LEVEL=top HANDOFF_SPEF=$(HANDOFF)/rtu/rtu.spef)
	@ls $(HANDOFF)/rtu
