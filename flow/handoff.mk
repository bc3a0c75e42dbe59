# Hand-off views of both levels, for the frozen design and its ECO

include tools/handoff.mk

HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_CORNERS := SS TT FF

# Each hand-off reads a slice folder, a top folder and a kit. The frozen one takes the installed kit.
HANDOFF_SLICE_frozen := $(SLICE)
HANDOFF_TOP_frozen := build/top
HANDOFF_KIT_frozen :=
HANDOFF_KIT_FILES_frozen :=
HANDOFF_KIT_LIB_frozen := $(FLOW_HOME)/platforms/asap7/lib/NLDM
HANDOFF_KIT_RULES_frozen := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

KIT_ECO := build/kit_eco
HANDOFF_SLICE_eco := build/eco/slice
HANDOFF_TOP_eco := build/eco/top
HANDOFF_KIT_LIB_eco := $(KIT_ECO)/lib/NLDM
HANDOFF_KIT_RULES_eco := $(KIT_ECO)/rcx_patterns.rules
HANDOFF_KIT_FILES_eco := $(HANDOFF_KIT_LIB_eco) $(HANDOFF_KIT_RULES_eco) $(KIT_ECO)/setRC.tcl
HANDOFF_KIT_eco := KIT_LIB_DIR=$(HANDOFF_KIT_LIB_eco) KIT_RULES=$(HANDOFF_KIT_RULES_eco) KIT_RC=$(KIT_ECO)/setRC.tcl

HANDOFF_LEVEL_FILES := final.gds final.v final.def final.odb
HANDOFF_SDC := constraints/rtu_slice.sdc constraints/rtu_slice.func.sdc constraints/rtu_slice.shift.sdc \
  constraints/rtu.sdc constraints/rtu.func.sdc constraints/rtu.shift.sdc

.PHONY: handoff handoff-frozen handoff-eco check-unit-liberty check-unit-liberty-frozen \
  check-unit-liberty-eco check-unit-liberty-bad

handoff: handoff-frozen handoff-eco

# The ECO's databases and kit are written elsewhere, and handoff-eco only reads them.
handoff-frozen handoff-eco: handoff-%:
	@echo "handoff $*: slice $(HANDOFF_SLICE_$*), top $(HANDOFF_TOP_$*), Liberty $(HANDOFF_KIT_LIB_$*)"

# Stop on a missing input.
	@missing=; \
	for file in $(addprefix $(HANDOFF_SLICE_$*)/,$(HANDOFF_LEVEL_FILES)) $(addprefix $(HANDOFF_TOP_$*)/,$(HANDOFF_LEVEL_FILES)) \
	    $(HANDOFF_KIT_FILES_$*) $(HANDOFF_SDC); do \
	  test -e $$file || missing="$$missing $$file"; \
	done; \
	if [ -n "$$missing" ]; then echo "handoff $*: FAIL, missing inputs:$$missing"; exit 1; fi

# Stop on a GDS that was not streamed from the level's routed DEF, judged by the GDS stage's record where the
# level has one.
	@for level in $(HANDOFF_SLICE_$*) $(HANDOFF_TOP_$*); do \
	  if [ -f $$level/gds.sha ]; then \
	    grep -q "^$$(sha256sum < $$level/final.def | cut -d' ' -f1)  .*final.def$$" $$level/gds.sha \
	      || { echo "handoff $*: FAIL, $$level/final.gds was not streamed from $$level/final.def"; exit 1; }; \
	  elif case " $(HANDOFF_GDS_RECORDED_$*) " in *" $$level "*) true;; *) false;; esac; then \
	    echo "handoff $*: FAIL, $$level/gds.sha does not exist"; exit 1; \
	  elif [ $$level/final.def -nt $$level/final.gds ]; then \
	    echo "handoff $*: FAIL, $$level/final.gds is older than $$level/final.def"; exit 1; \
	  fi; \
	done
	rm -rf $(HANDOFF)/$* $(HANDOFF_WORK)/$*
	mkdir -p $(HANDOFF)/$* $(HANDOFF_WORK)/$*

# Write the slice's parasitics, timing view and abstract, one corner a session.
	@for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_layout,flow/handoff_spef.tcl,$(HANDOFF_WORK)/$*/slice_spef_$$corner.log,HANDOFF_LEVEL=slice \
	    HANDOFF_CORNER=$$corner HANDOFF_SPEF=$(HANDOFF)/$*/rtu_slice_$$corner.spef SLICE_BUILD=$(HANDOFF_SLICE_$*) \
	    $(HANDOFF_KIT_$*)); \
	  $(call handoff_layout,flow/slice/views.tcl,$(HANDOFF_WORK)/$*/slice_views_$$corner.log,VIEW_CORNER=$$corner \
	    VIEW_DIR=$(HANDOFF)/$* SLICE_BUILD=$(HANDOFF_SLICE_$*) $(HANDOFF_KIT_$*)); \
	done

# Write the unit's parasitics, timing view and abstract, one corner a session, with the slice's new views.
	@for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_layout,flow/top/views.tcl,$(HANDOFF_WORK)/$*/views_$$corner.log,VIEW_CORNER=$$corner \
	    VIEW_DIR=$(HANDOFF)/$* TOP_BUILD=$(HANDOFF_TOP_$*) SLICE_BUILD=$(HANDOFF)/$* $(HANDOFF_KIT_$*)); \
	done

# Copy the layouts, netlists and constraints.
	cp $(HANDOFF_SLICE_$*)/final.gds $(HANDOFF)/$*/rtu_slice.gds
	cp $(HANDOFF_TOP_$*)/final.gds $(HANDOFF)/$*/rtu.gds
	cp $(HANDOFF_SLICE_$*)/final.def $(HANDOFF)/$*/rtu_slice.def
	cp $(HANDOFF_TOP_$*)/final.def $(HANDOFF)/$*/rtu.def
	cp $(HANDOFF_SLICE_$*)/final.v $(HANDOFF)/$*/rtu_slice.v
	cp $(HANDOFF_TOP_$*)/final.v $(HANDOFF)/$*/rtu.v
	cp $(HANDOFF_SDC) $(HANDOFF)/$*/
	sed -e 's|@VARIANT@|$*|' -e 's|@SLICE@|$(HANDOFF_SLICE_$*)|' -e 's|@TOP@|$(HANDOFF_TOP_$*)|' \
	  -e 's|@KIT_LIB@|$(HANDOFF_KIT_LIB_$*)|' -e 's|@KIT_RULES@|$(HANDOFF_KIT_RULES_$*)|' \
	  flow/handoff_readme.txt > $(HANDOFF)/$*/README.txt

# Stop where a corner or a file is missing.
	@missing=; \
	for file in rtu_slice.gds rtu.gds rtu_slice.def rtu.def rtu_slice.v rtu.v rtu_slice.lef rtu.lef README.txt $(notdir $(HANDOFF_SDC)) \
	    $(foreach corner,$(HANDOFF_CORNERS),rtu_slice_$(corner).lib rtu_$(corner).lib rtu_slice_$(corner).spef \
	      rtu_$(corner).spef); do \
	  test -s $(HANDOFF)/$*/$$file || missing="$$missing $$file"; \
	done; \
	if [ -n "$$missing" ]; then echo "handoff $*: FAIL, not written:$$missing"; exit 1; fi
	@echo "handoff $*: PASS, $$(ls $(HANDOFF)/$* | wc -l) files in $(HANDOFF)/$*"

# Time each set's slow view of the unit against flat timing of the routed unit with every slice copy.
UNIT_CHECK_SETS ?= frozen eco
UNIT_CHECK_CORNER := SS
unit_check_dir = $(HANDOFF_WORK)/unit_liberty/$(1)
unit_check_inputs = UNIT_CORNER=$(UNIT_CHECK_CORNER) UNIT_HANDOFF=$(HANDOFF)/$(1) \
  UNIT_KIT_LIB_DIR=$(HANDOFF_KIT_LIB_$(1)) UNIT_FIGURES=$(call unit_check_dir,$(1))/flat_$(UNIT_CHECK_CORNER).txt

check-unit-liberty: $(addprefix check-unit-liberty-,$(UNIT_CHECK_SETS))

check-unit-liberty-frozen check-unit-liberty-eco: check-unit-liberty-%:
	@mkdir -p $(call unit_check_dir,$*)
	@echo "unit liberty: $(HANDOFF)/$*/rtu_$(UNIT_CHECK_CORNER).lib against flat timing"
	@$(call unit_liberty,flat,$(call unit_check_dir,$*)/flat.log,$(call unit_check_inputs,$*) \
	  UNIT_LIBERTY=$(HANDOFF)/$*/rtu_$(UNIT_CHECK_CORNER).lib) \
	  || { grep '^unit liberty' $(call unit_check_dir,$*)/flat.log || tail -5 $(call unit_check_dir,$*)/flat.log; exit 1; }
	@grep '^unit liberty' $(call unit_check_dir,$*)/flat.log
	@$(call unit_liberty,view,$(call unit_check_dir,$*)/view.log,$(call unit_check_inputs,$*) \
	  UNIT_LIBERTY=$(HANDOFF)/$*/rtu_$(UNIT_CHECK_CORNER).lib) \
	  || { grep '^unit liberty' $(call unit_check_dir,$*)/view.log || tail -5 $(call unit_check_dir,$*)/view.log; exit 1; }
	@grep '^unit liberty' $(call unit_check_dir,$*)/view.log

# The check must fail on a copy of the view whose hold arc at ray_in_valid is scaled by 1.5.
UNIT_CHECK_HANDOFF ?= frozen
UNIT_CHECK := $(call unit_check_dir,$(UNIT_CHECK_HANDOFF))
check-unit-liberty-bad: check-unit-liberty-$(UNIT_CHECK_HANDOFF)
	tclsh tests/unit_liberty/scale_arc.tcl $(HANDOFF)/$(UNIT_CHECK_HANDOFF)/rtu_$(UNIT_CHECK_CORNER).lib \
	  ray_in_valid hold_rising 1.5 $(UNIT_CHECK)/bad_$(UNIT_CHECK_CORNER).lib
	@if $(call unit_liberty,view,$(UNIT_CHECK)/bad.log,$(call unit_check_inputs,$(UNIT_CHECK_HANDOFF)) \
	    UNIT_LIBERTY=$(UNIT_CHECK)/bad_$(UNIT_CHECK_CORNER).lib); then \
	  grep '^unit liberty' $(UNIT_CHECK)/bad.log; echo "unit liberty bad: the check passed a scaled arc"; exit 1; \
	fi
	@grep '^unit liberty' $(UNIT_CHECK)/bad.log
	@grep -q '^unit liberty view .*: hold ray_in_valid .* OUT' $(UNIT_CHECK)/bad.log \
	  || { echo "unit liberty bad: the check failed, but not on the hold of ray_in_valid"; exit 1; }
	@echo "unit liberty bad: the check fails on the hold of ray_in_valid, as it must"

# spare record of a set, by its folder's name
unit_check_record = $(UNIT_CHECK_RECORD_$(notdir $(patsubst UNIT_HANDOFF=%,%,$(filter UNIT_HANDOFF=%,$(1)))))
