# Metal-only fix of the ECO top: the t-max error bit

.PHONY: eco-fix eco-fix-bad

# The fix starts from the routed ECO top, which stays as it is, and keeps the slice ECO unchanged.
ECO_FIX := build/eco_fix
ECO_FIX_TOP := $(ECO_FIX)/top
ECO_FIX_BAD := $(ECO_FIX)/bad
ECO_FIX_INPUTS := $(ECO_TOP)/final.odb $(ECO_TOP)/final.spef $(ECO_TOP)/scan_chains.tsv $(ECO_TOP)/scan_order.tsv \
  $(ECO_SLICE_VIEWS) $(KIT_ECO_LOG) $(TOP_SDC) $(TOP_SCRIPTS) eco/fix_top.tcl

eco-fix: $(ECO_FIX_TOP)/final.gds

$(ECO_FIX_TOP)/fix.sha: $(ECO_TOP)/final.def FORCE
	$(call stamp,$(ECO_FIX_INPUTS))

# Copy the routed database first and change only the copy. The record that the fix writes must equal the
# committed one, which lists every spare taken and every pin moved.
$(ECO_FIX_TOP)/final.def $(ECO_FIX_TOP)/final.v $(ECO_FIX_TOP)/final.spef &: $(ECO_FIX_TOP)/fix.sha
	@echo "eco fix: top"
	cp $(ECO_TOP)/final.odb $(ECO_FIX_TOP)/start.odb
	time -p $(call layout,eco/fix_top.tcl,$(ECO_FIX_TOP)/fix.log,$(ECO_KIT) FIX_START=$(ECO_TOP) \
	  TOP_BUILD=$(ECO_FIX_TOP) SLICE_BUILD=$(ECO_SLICE) LAYOUT_THREADS=$(THREADS))
	diff eco/fix_top.tsv $(ECO_FIX_TOP)/fix_top.tsv \
	  || { echo "eco fix: the fix's record differs from eco/fix_top.tsv"; exit 1; }

$(ECO_FIX_TOP)/gds.sha: $(ECO_FIX_TOP)/final.def $(ECO_SLICE)/final.gds FORCE
	$(call stamp,$(ECO_FIX_TOP)/final.def $(ECO_SLICE)/final.gds $(ECO_SLICE)/rtu_slice.lef flow/top/gds.py)

$(ECO_FIX_TOP)/final.gds: $(ECO_FIX_TOP)/gds.sha
	@echo "eco fix: top GDS"
	$(PYTHON_EXE) flow/top/gds.py $(ECO_FIX_TOP)/final.def $(ECO_SLICE)/rtu_slice.lef $(ECO_SLICE)/final.gds $@ \
	  > $(ECO_FIX_TOP)/gds.log 2>&1 || { tail -20 $(ECO_FIX_TOP)/gds.log; exit 1; }
	grep '^gds: ' $(ECO_FIX_TOP)/gds.log

# Show the fix's guard stopping a patch that moves, resizes or adds a cell.
eco-fix-bad: $(ECO_TOP)/final.odb
	@for fault in move resize add; do \
	  mkdir -p $(ECO_FIX_BAD)/$$fault; \
	  cp $(ECO_TOP)/final.odb $(ECO_FIX_BAD)/$$fault/start.odb; \
	  if $(call layout_command,eco/fix_top.tcl,$(ECO_FIX_BAD)/$$fault/fix.log,$(ECO_KIT) FIX_START=$(ECO_TOP) \
	      FIX_BAD=$$fault TOP_BUILD=$(ECO_FIX_BAD)/$$fault SLICE_BUILD=$(ECO_SLICE) LAYOUT_THREADS=$(THREADS)); then \
	    echo "eco-fix-bad: the guard passed a patch that does $$fault a cell"; exit 1; \
	  fi; \
	  grep -q 'fix: the base layers changed' $(ECO_FIX_BAD)/$$fault/fix.log \
	    || { echo "eco-fix-bad: $$fault stopped for another reason"; tail -3 $(ECO_FIX_BAD)/$$fault/fix.log; exit 1; }; \
	  echo "eco-fix-bad: $$fault stopped: $$(grep -m1 'fix: the base layers changed' $(ECO_FIX_BAD)/$$fault/fix.log)"; \
	done

# picture of the fix's region for the README, generated and committed
$(ECO_FIX_TOP)/fix.png: $(ECO_FIX_TOP)/final.def eco/fix_top.tsv flow/top/picture.tcl
	@echo "picture: $@"
	PICTURE_ROUTED=1 PICTURE_FIX=eco/fix_top.tsv SLICE_BUILD=$(ECO_SLICE) $(call top_picture,$<,$@)

doc/images/rtu_eco_fix.png: $(ECO_FIX_TOP)/fix.png
	@mkdir -p $(@D)
	cp $< $@
