# ECO of both routed levels onto the late kit update

.PHONY: eco eco-slice eco-top eco-before-slice eco-before-top eco-views-slice eco-images check-eco

ECO := build/eco
ECO_SLICE := $(ECO)/slice
ECO_TOP := $(ECO)/top
ECO_SCRIPTS := eco/eco_steps.tcl eco/banned_cells.txt eco/replacements.txt
ECO_KIT := KIT_LIB_DIR=$(KIT_ECO_LIB) KIT_RULES=$(KIT_ECO_RULES) KIT_RC=$(KIT_ECO_SET_RC)
ECO_SLICE_VIEWS := $(ECO_SLICE)/rtu_slice.lef $(ECO_SLICE)/rtu_slice_SS.lib $(ECO_SLICE)/rtu_slice_TT.lib \
  $(ECO_SLICE)/rtu_slice_FF.lib

eco: eco-synth eco-slice eco-top
eco-slice: $(ECO_SLICE)/final.gds $(ECO_SLICE_VIEWS) $(ECO_SLICE)/final.png
eco-top: $(ECO_TOP)/final.gds $(ECO_TOP)/final.png

# The frozen synthesized netlists in the updated kit, by the ECO's own replacements, as the reference of the
# ECO's equivalence. The updated Liberty cannot map the frozen netlists, whose banned cells it lacks. Each is
# proved equal to the RTL, with the frozen synthesis's stages as hints.
ECO_SYNTH := $(ECO)/synth
.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)/rtu_slice.v $(ECO_SYNTH)/rtu.v
	$(SIGNOFF_MAKE) equivalence-slice-synth EQUIVALENCE_SYNTH=$(ECO_SYNTH) EQUIVALENCE_NAME=eco-slice-synth
	$(SIGNOFF_MAKE) equivalence-top-synth EQUIVALENCE_SYNTH=$(ECO_SYNTH) EQUIVALENCE_NAME=eco-top-synth

$(ECO_SYNTH)/%.v: build/synth/%.v eco/synth_remap.py eco/replacements.txt eco/banned_cells.txt
	@mkdir -p $(@D)
	rm -rf $(ECO_SYNTH)/$*.stages && cp -r build/synth/$*.stages $(ECO_SYNTH)/
	python3 eco/synth_remap.py $< $@

# The frozen slice timed with the frozen Liberty under the update's wires, which also ranks each banned gate's inputs
$(ECO_SLICE)/before.sha: $(SLICE)/final.def $(KIT_ECO_LOG) FORCE
	$(call stamp,$(SLICE)/final.def $(KIT_ECO_LOG) $(SLICE_SDC) $(SLICE_SCRIPTS) $(ECO_SCRIPTS) eco/before.tcl)

$(ECO_SLICE)/slacks.tsv: $(ECO_SLICE)/before.sha
	@echo "eco: slice before the ECO"
	$(call layout,eco/before.tcl,$(ECO_SLICE)/before.log,ECO_LEVEL=slice ECO_FROZEN=$(SLICE) SLICE_BUILD=$(ECO_SLICE) \
	  KIT_RULES=$(KIT_ECO_RULES) KIT_RC=$(KIT_ECO_SET_RC))

# Slice ECO on the routed database. It changes no scan flop and no chain, so the chain records carry over.
$(ECO_SLICE)/eco.sha: $(ECO_SLICE)/slacks.tsv FORCE
	$(call stamp,$(SLICE)/final.def $(ECO_SLICE)/slacks.tsv $(KIT_ECO_LOG) $(SLICE_SDC) $(SLICE_SCRIPTS) $(ECO_SCRIPTS) \
	  eco/slice.tcl)

$(ECO_SLICE)/final.def $(ECO_SLICE)/final.v &: $(ECO_SLICE)/eco.sha
	@echo "eco: slice"
	$(call layout,eco/slice.tcl,$(ECO_SLICE)/eco.log,$(ECO_KIT) ECO_FROZEN=$(SLICE) SLICE_BUILD=$(ECO_SLICE))
	cp $(SLICE)/scan_chains.tsv $(SLICE)/scan_order.tsv $(ECO_SLICE)/

$(ECO_SLICE)/final.gds: $(ECO_SLICE)/final.def flow/slice/gds.py
	@echo "eco: slice GDS"
	$(PYTHON_EXE) flow/slice/gds.py $< $@ > $(ECO_SLICE)/gds.log 2>&1 || { tail -20 $(ECO_SLICE)/gds.log; exit 1; }
	grep '^gds: ' $(ECO_SLICE)/gds.log

# the ECO slice's views under the update's wires, one corner a session
$(ECO_SLICE)/views.sha: $(ECO_SLICE)/final.def FORCE
	$(call stamp,$(ECO_SLICE)/final.def $(KIT_ECO_LOG) $(SLICE_SDC) $(SLICE_SCRIPTS) flow/slice/views.tcl)

$(ECO_SLICE)/rtu_slice_SS.lib $(ECO_SLICE)/rtu_slice.lef &: $(ECO_SLICE)/views.sha
	$(call layout,flow/slice/views.tcl,$(ECO_SLICE)/views_SS.log,$(ECO_KIT) SLICE_BUILD=$(ECO_SLICE) VIEW_CORNER=SS)

$(ECO_SLICE)/rtu_slice_TT.lib: $(ECO_SLICE)/views.sha
	$(call layout,flow/slice/views.tcl,$(ECO_SLICE)/views_TT.log,$(ECO_KIT) SLICE_BUILD=$(ECO_SLICE) VIEW_CORNER=TT)

$(ECO_SLICE)/rtu_slice_FF.lib: $(ECO_SLICE)/views.sha
	$(call layout,flow/slice/views.tcl,$(ECO_SLICE)/views_FF.log,$(ECO_KIT) SLICE_BUILD=$(ECO_SLICE) VIEW_CORNER=FF)

$(ECO_SLICE)/final.png: $(ECO_SLICE)/final.def flow/slice/image.tcl
	$(call picture,$<,$@)

# The frozen top with the frozen slice views under the update's wires
$(ECO_TOP)/before.sha: $(TOP)/final.def $(KIT_ECO_LOG) FORCE
	$(call stamp,$(TOP)/final.def $(TOP_SLICE_VIEWS) $(KIT_ECO_LOG) $(TOP_SDC) $(TOP_SCRIPTS) $(ECO_SCRIPTS) eco/before.tcl)

$(ECO_TOP)/slacks.tsv: $(ECO_TOP)/before.sha
	@echo "eco: top before the ECO"
	$(call layout,eco/before.tcl,$(ECO_TOP)/before.log,ECO_LEVEL=top ECO_FROZEN=$(TOP) TOP_BUILD=$(ECO_TOP) \
	  KIT_RULES=$(KIT_ECO_RULES) KIT_RC=$(KIT_ECO_SET_RC))

# Top ECO on the routed database, with the ECO slice's views, in two rounds. The first replaces the banned
# cells and repairs on the flow's extraction; the second applies the clock trim and repairs on sign-off's
# parasitics of the first round's layout (eco/top_round.tcl says why).
ECO_ROUND1 := $(ECO_TOP)/round1
$(ECO_TOP)/eco.sha: $(ECO_TOP)/slacks.tsv $(ECO_SLICE_VIEWS) FORCE
	$(call stamp,$(TOP)/final.def $(ECO_TOP)/slacks.tsv $(ECO_SLICE_VIEWS) $(KIT_ECO_LOG) $(TOP_SDC) $(TOP_SCRIPTS) \
	  $(ECO_SCRIPTS) eco/top.tcl)

$(ECO_ROUND1)/final.def &: $(ECO_TOP)/eco.sha
	@echo "eco: top, first round"
	@mkdir -p $(ECO_ROUND1)
	cp $(ECO_TOP)/slacks.tsv $(ECO_ROUND1)/
	$(call layout,eco/top.tcl,$(ECO_ROUND1)/eco.log,$(ECO_KIT) ECO_FROZEN=$(TOP) TOP_BUILD=$(ECO_ROUND1) \
	  SLICE_BUILD=$(ECO_SLICE) LAYOUT_THREADS=$(TOP_BACKEND_THREADS))

# sign-off's parasitics of the first round's layout, from sign-off's own extraction alone
$(ECO_ROUND1)/signoff/parasitics/SS.spef $(ECO_ROUND1)/signoff/parasitics/FF.spef &: $(ECO_ROUND1)/final.def
	@echo "eco: sign-off's parasitics of the first round"
	signoff run signoff/rtu_eco.toml -D eco_top=$(ECO_ROUND1) --only parasitics --out $(ECO_ROUND1)/signoff \
	  > $(ECO_ROUND1)/signoff.log 2>&1 || { tail -20 $(ECO_ROUND1)/signoff.log; exit 1; }
	grep -E '^(PASS|FAIL|SIGNOFF)' $(ECO_ROUND1)/signoff.log

# sign-off's parasitics of the ECO slice, for the clock trim's flat timing
$(ECO_SLICE)/signoff/parasitics/SS.spef $(ECO_SLICE)/signoff/parasitics/FF.spef &: $(ECO_SLICE)/final.def
	@echo "eco: sign-off's parasitics of the slice"
	signoff run signoff/rtu_slice_eco.toml --only parasitics --out $(ECO_SLICE)/signoff \
	  > $(ECO_SLICE)/signoff.log 2>&1 || { tail -20 $(ECO_SLICE)/signoff.log; exit 1; }
	grep -E '^(PASS|FAIL|SIGNOFF)' $(ECO_SLICE)/signoff.log

# sequential views of the updated kit whose clock gate arcs hold in every state, as the flat timing reads them
ECO_FLAT_LIBERTY := build/checks/eco/liberty
ECO_FLAT_LIBERTY_FILES := $(foreach flavour,RVT LVT SLVT,$(foreach corner,SS FF, \
  $(ECO_FLAT_LIBERTY)/asap7sc7p5t_SEQ_$(flavour)_$(corner)_nldm_220123.lib))
$(ECO_FLAT_LIBERTY)/%.lib: $(KIT_ECO_LIB)/%.lib
	@mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@
	@! cmp -s $< $@ || { echo "eco: no clock gate condition found in $<"; rm $@; exit 1; }

# Clock trim: the update scales the slices' clock wires more than the taps' branches, so the slices come late on
# their partner top registers. In flat timing of the first round's layout, with both levels' sign-off
# parasitics, the trunk cells below the split, the trim buffers and the taps are resized until each slice
# stands within 2 ps of its partners at SS and FF, where it can. The second round applies the new masters to
# the routed database.
$(ECO_TOP)/trim.sha: $(ECO_ROUND1)/signoff/parasitics/SS.spef $(ECO_SLICE)/signoff/parasitics/SS.spef FORCE
	$(call stamp,$(ECO_ROUND1)/final.v $(ECO_ROUND1)/signoff/parasitics/SS.spef \
	  $(ECO_ROUND1)/signoff/parasitics/FF.spef $(ECO_SLICE)/final.v $(ECO_SLICE)/signoff/parasitics/SS.spef \
	  $(ECO_SLICE)/signoff/parasitics/FF.spef $(KIT_ECO_LOG) $(TOP_SDC) $(TOP_SCRIPTS) $(ECO_SCRIPTS) eco/clock_trim.tcl)

$(ECO_TOP)/clock_trim.tsv: $(ECO_TOP)/trim.sha $(ECO_FLAT_LIBERTY_FILES)
	@echo "eco: top clock trim in flat timing of the first round"
	$(call layout,eco/clock_trim.tcl,$(ECO_TOP)/clock_trim.log,$(ECO_KIT) TRIM_TOP_NETLIST=$(ECO_ROUND1)/final.v \
	  TRIM_TOP_PARASITICS=$(ECO_ROUND1)/signoff/parasitics TRIM_SLICE_NETLIST=$(ECO_SLICE)/final.v \
	  TRIM_SLICE_PARASITICS=$(ECO_SLICE)/signoff/parasitics TRIM_LIBERTY=$(ECO_FLAT_LIBERTY) TRIM_TABLE=$@ \
	  TRIM_LIMIT=$(ARRIVAL_LIMIT) LAYOUT_THREADS=$(TOP_BACKEND_THREADS))

$(ECO_TOP)/round.sha: $(ECO_ROUND1)/signoff/parasitics/SS.spef $(ECO_TOP)/clock_trim.tsv FORCE
	$(call stamp,$(ECO_ROUND1)/final.def $(ECO_ROUND1)/signoff/parasitics/SS.spef \
	  $(ECO_ROUND1)/signoff/parasitics/FF.spef $(ECO_TOP)/clock_trim.tsv $(ECO_SLICE_VIEWS) $(KIT_ECO_LOG) $(TOP_SDC) \
	  $(TOP_SCRIPTS) $(ECO_SCRIPTS) eco/top_round.tcl)

$(ECO_TOP)/final.def $(ECO_TOP)/final.v &: $(ECO_TOP)/round.sha
	@echo "eco: top, second round on sign-off's parasitics"
	$(call layout,eco/top_round.tcl,$(ECO_TOP)/round.log,$(ECO_KIT) TOP_BUILD=$(ECO_TOP) \
	  ECO_ROUND_IN=$(ECO_ROUND1) ECO_ROUND_PARASITICS=$(ECO_ROUND1)/signoff/parasitics \
	  ECO_CLOCK_TRIM=$(ECO_TOP)/clock_trim.tsv SLICE_BUILD=$(ECO_SLICE) LAYOUT_THREADS=$(TOP_BACKEND_THREADS))
	cp $(TOP)/scan_chains.tsv $(TOP)/scan_order.tsv $(ECO_TOP)/

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def $(ECO_SLICE)/final.gds flow/top/gds.py
	@echo "eco: top GDS"
	$(PYTHON_EXE) flow/top/gds.py $< $(ECO_SLICE)/rtu_slice.lef $(ECO_SLICE)/final.gds $@ > $(ECO_TOP)/gds.log 2>&1 \
	  || { tail -20 $(ECO_TOP)/gds.log; exit 1; }
	grep '^gds: ' $(ECO_TOP)/gds.log

$(ECO_TOP)/final.png: $(ECO_TOP)/final.def flow/top/picture.tcl
	@echo "picture: $@"
	PICTURE_ROUTED=1 SLICE_BUILD=$(ECO_SLICE) $(call top_picture,$<,$@)

# pictures of both ECO layouts beside the frozen ones and of the spares, generated and committed
.PHONY: images
images: doc/images/rtu_slice.png doc/images/rtu.png doc/images/rtu_slice_eco.png doc/images/rtu_eco.png \
  doc/images/rtu_slice_spares.png doc/images/rtu_spares.png

doc/images/rtu_slice_eco.png: $(ECO_SLICE)/final.def flow/slice/image.tcl
	@mkdir -p $(@D)
	IMAGE_RESOLUTION=0.3 $(call picture,$<,$(ECO_SLICE)/readme.png)
	cp $(ECO_SLICE)/readme.png $@

doc/images/rtu_eco.png: $(ECO_TOP)/final.png
	@mkdir -p $(@D)
	cp $< $@
