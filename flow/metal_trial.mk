# Metal-only change on the ECO layouts

.PHONY: metal-trial metal-trial-slice metal-trial-top metal-trial-signoff-slice metal-trial-signoff-top

# The trial starts from a routed layout that is already built (make eco), and never rebuilds it, so that it can
# point at another build's ECO folders.
METAL_TRIAL := build/metal_trial
METAL_TRIAL_SLICE := $(METAL_TRIAL)/slice
METAL_TRIAL_TOP := $(METAL_TRIAL)/top
METAL_TRIAL_SLICE_START ?= $(ECO_SLICE)
METAL_TRIAL_TOP_START ?= $(ECO_TOP)

# Changes in order: swap (two inputs of a commutative gate), rebuffer (through the two spare inverters named in
# METAL_TRIAL_INVERTERS) and gate (through the spare AND2 or OR2 named in METAL_TRIAL_GATE).
METAL_TRIAL_CHANGES ?= swap
METAL_TRIAL_INVERTERS ?=
METAL_TRIAL_GATE ?=
METAL_TRIAL_ENV = $(ECO_KIT) TRIAL_CHANGES="$(METAL_TRIAL_CHANGES)" TRIAL_SPARE_INVERTERS="$(METAL_TRIAL_INVERTERS)" \
  TRIAL_SPARE_GATE="$(METAL_TRIAL_GATE)"

metal-trial: metal-trial-slice metal-trial-top
metal-trial-slice: $(METAL_TRIAL_SLICE)/final.gds
metal-trial-top: $(METAL_TRIAL_TOP)/final.gds

$(METAL_TRIAL_SLICE)/trial.sha: FORCE
	@mkdir -p $(@D)
	@echo "$(METAL_TRIAL_CHANGES) $(METAL_TRIAL_INVERTERS) $(METAL_TRIAL_GATE)" > $(@D)/changes.txt
	$(call stamp,$(METAL_TRIAL_SLICE_START)/final.odb $(METAL_TRIAL_SLICE_START)/final.spef $(KIT_ECO_LOG) \
	  $(SLICE_SDC) $(SLICE_SCRIPTS) eco/metal_trial.tcl $(@D)/changes.txt)

# Copy the routed database first, and change only the copy.
$(METAL_TRIAL_SLICE)/final.def $(METAL_TRIAL_SLICE)/final.v &: $(METAL_TRIAL_SLICE)/trial.sha
	@echo "metal trial: slice"
	cp $(METAL_TRIAL_SLICE_START)/final.odb $(METAL_TRIAL_SLICE)/start.odb
	time -p $(call layout,eco/metal_trial.tcl,$(METAL_TRIAL_SLICE)/trial.log,$(METAL_TRIAL_ENV) TRIAL_LEVEL=slice \
	  TRIAL_START=$(METAL_TRIAL_SLICE_START) SLICE_BUILD=$(METAL_TRIAL_SLICE) LAYOUT_THREADS=$(THREADS))

$(METAL_TRIAL_SLICE)/final.gds: $(METAL_TRIAL_SLICE)/final.def flow/slice/gds.py
	@echo "metal trial: slice GDS"
	time -p $(PYTHON_EXE) flow/slice/gds.py $< $@ > $(METAL_TRIAL_SLICE)/gds.log 2>&1 \
	  || { tail -20 $(METAL_TRIAL_SLICE)/gds.log; exit 1; }
	grep '^gds: ' $(METAL_TRIAL_SLICE)/gds.log

# The top's trial keeps the start's slice as it is: its views and GDS come from the slice's start folder.
$(METAL_TRIAL_TOP)/trial.sha: FORCE
	@mkdir -p $(@D)
	@echo "$(METAL_TRIAL_CHANGES) $(METAL_TRIAL_INVERTERS) $(METAL_TRIAL_GATE)" > $(@D)/changes.txt
	$(call stamp,$(METAL_TRIAL_TOP_START)/final.odb $(METAL_TRIAL_TOP_START)/final.spef \
	  $(METAL_TRIAL_SLICE_START)/rtu_slice_SS.lib $(METAL_TRIAL_SLICE_START)/rtu_slice_FF.lib $(KIT_ECO_LOG) \
	  $(TOP_SDC) $(TOP_SCRIPTS) eco/metal_trial.tcl $(@D)/changes.txt)

$(METAL_TRIAL_TOP)/final.def $(METAL_TRIAL_TOP)/final.v &: $(METAL_TRIAL_TOP)/trial.sha
	@echo "metal trial: top"
	cp $(METAL_TRIAL_TOP_START)/final.odb $(METAL_TRIAL_TOP)/start.odb
	time -p $(call layout,eco/metal_trial.tcl,$(METAL_TRIAL_TOP)/trial.log,$(METAL_TRIAL_ENV) TRIAL_LEVEL=top \
	  TRIAL_START=$(METAL_TRIAL_TOP_START) TOP_BUILD=$(METAL_TRIAL_TOP) SLICE_BUILD=$(METAL_TRIAL_SLICE_START) \
	  LAYOUT_THREADS=$(THREADS))

$(METAL_TRIAL_TOP)/final.gds: $(METAL_TRIAL_TOP)/final.def flow/top/gds.py
	@echo "metal trial: top GDS"
	time -p $(PYTHON_EXE) flow/top/gds.py $< $(METAL_TRIAL_SLICE_START)/rtu_slice.lef \
	  $(METAL_TRIAL_SLICE_START)/final.gds $@ > $(METAL_TRIAL_TOP)/gds.log 2>&1 || { tail -20 $(METAL_TRIAL_TOP)/gds.log; exit 1; }
	grep '^gds: ' $(METAL_TRIAL_TOP)/gds.log

# Sign-off's frozen, equivalence, timing and deck checks on each trial layout, the top's under the lock that
# keeps top-level runs one at a time
METAL_TRIAL_CHECKS := frozen,equiv,timing,routing,drc,lvs

metal-trial-signoff-slice: $(METAL_TRIAL_SLICE)/final.gds
	signoff run signoff/rtu_slice_trial.toml -j $(THREADS) -D trial=$(METAL_TRIAL_SLICE) -D start=$(METAL_TRIAL_SLICE_START) \
	  --only $(METAL_TRIAL_CHECKS) --out $(METAL_TRIAL_SLICE)/signoff

metal-trial-signoff-top: $(METAL_TRIAL_TOP)/final.gds
	flock /var/cache/botein-signoff.lock signoff run signoff/rtu_trial.toml -j $(THREADS) -D trial=$(METAL_TRIAL_TOP) \
	  -D start=$(METAL_TRIAL_TOP_START) -D slice=$(METAL_TRIAL_SLICE_START) --only $(METAL_TRIAL_CHECKS) \
	  --out $(METAL_TRIAL_TOP)/signoff
