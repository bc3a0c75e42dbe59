# Tool commands of the hand-off

# hand-off layout session, one line so that shell loops can hold it: $(call handoff_layout,SCRIPT,LOG,ENVIRONMENT)
handoff_layout = $(3) CELL_VT="$(CELL_VT)" laypnr -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 \
  || { tail -20 $(2); exit 1; }; grep -E '^[a-z]+: ' $(2) || true

# one side of the unit timing view check, flat or view: $(call unit_liberty,SIDE,LOG,ENVIRONMENT)
unit_liberty = $(3) UNIT_SIDE=$(1) SPARE_RECORD=$(call unit_check_record,$(3)) laypnr -threads $(THREADS) -no_splash -exit checks/unit_liberty.tcl > $(2) 2>&1
