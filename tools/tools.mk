# Tool commands

# Every tool runs with at most four threads, so that runs repeat exactly.
THREADS := 4

# synthesis: $(call synthesize,TOP[,BLACKBOX])
define synthesize
SYNTH_VT="$(CELL_VT)" SYNTH_THREADS=$(THREADS) gatesyn tools/synth.tcl $(1) build/synth $(2) \
  > build/synth/$(1).log 2>&1 || { tail -20 build/synth/$(1).log; exit 1; }
grep -E '^(cells|registers|area|worst slack|total negative slack)' build/synth/$(1).log
endef

# layout step: $(call layout,SCRIPT,LOG[,ENVIRONMENT])
define layout
$(3) CELL_VT="$(CELL_VT)" laypnr -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
grep -E '^[a-z]+: ' $(2) || true
endef

# layout picture, drawn by OpenROAD's GUI without a display: $(call picture,DEF,PNG)
define picture
QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(1) IMAGE_PNG=$(2) CELL_VT="$(CELL_VT)" openroad -exit flow/slice/image.tcl \
  > $(2:.png=.image.log) 2>&1 || { tail -20 $(2:.png=.image.log); exit 1; }
endef

# layout picture with the spare cells highlighted, which needs the GUI: $(call spare_picture,DEF,PNG)
define spare_picture
QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(1) IMAGE_PNG=$(2) IMAGE_SPARES=1 CELL_VT="$(CELL_VT)" \
  openroad -gui -no_splash -exit flow/slice/image.tcl > $(2:.png=.image.log) 2>&1 || { tail -20 $(2:.png=.image.log); exit 1; }
grep -E '^picture: ' $(2:.png=.image.log)
endef

# equivalence checks
include tools/eqcheck.mk

# bench build with the activity monitor
include tools/activity.mk

# placed-design check: $(call placed_check,LEVEL,LOG)
# Fails on the check's own failures and on constraint names that matched nothing while they were read.
define placed_check
CHECK_LEVEL=$(1) CELL_VT="$(CELL_VT)" laypnr -exit flow/check_placed.tcl > $(2) 2>&1 || { grep -E '^check: ' $(2); tail -5 $(2); exit 1; }
grep -E '^check: ' $(2)
! grep -E 'STA-03(5[0-9]|6[0-9]).*not found|does nothing: one of its lists is empty' $(2)
endef

# four-state testbench run, used by tb/bench.mk
FOUR_STATE_SIM := poppy sim --top rtu_tb --seed 1 --timescale 1ns/1ps --threads 1 --build-threads 2

# the tools that the checks call, each found on the path or the target fails
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck openroad verilator
.PHONY: tools-present
tools-present:
	@missing=; for command in $(TOOL_COMMANDS); do command -v $$command > /dev/null || missing="$$missing $$command"; done; \
	if [ -n "$$missing" ]; then echo "tools-present: missing:$$missing"; exit 1; fi; echo "tools-present: $(TOOL_COMMANDS)"
