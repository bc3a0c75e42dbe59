# Function of the ECO design: patched RTL and bench, their runs, and the patched top's netlist

include tools/eco_fix.mk

.PHONY: eco-fix-rtl eco-fix-bench eco-fix-bench-run eco-fix-synth eco-fix-patches

ECO_FIX := build/eco_fix
ECO_FIX_RTL := $(ECO_FIX)/rtl
ECO_FIX_TB := $(ECO_FIX)/tb
ECO_FIX_TB_SOURCES := $(sort $(wildcard tb/*))

eco-fix-rtl: $(ECO_FIX)/rtl.patched
eco-fix-bench: $(ECO_FIX)/tb.patched

# copy rtl/ and tb/ and apply their patches
$(ECO_FIX)/rtl.sha: FORCE
	$(call stamp,$(RTL) eco/fix/rtl.patch)

$(ECO_FIX)/tb.sha: FORCE
	$(call stamp,$(ECO_FIX_TB_SOURCES) eco/fix/bench.patch)

$(ECO_FIX)/%.patched: $(ECO_FIX)/%.sha
	@echo "eco-fix: $* with its patch"
	rm -rf $(ECO_FIX)/$* && cp -r $* $(ECO_FIX)/$*
	patch -p1 -d $(ECO_FIX) --no-backup-if-mismatch --quiet < $(ECO_FIX_PATCH_$*)
	cd $(ECO_FIX) && sha256sum $*/* > $*.patched

ECO_FIX_PATCH_rtl := eco/fix/rtl.patch
ECO_FIX_PATCH_tb := eco/fix/bench.patch

# Rewrite both patches from an edited copy of rtl/ and tb/ (ECO_FIX_EDIT holds rtl/ and tb/).
ECO_FIX_EDIT ?= $(ECO_FIX)/edit
eco-fix-patches:
	@test -d $(ECO_FIX_EDIT)/rtl && test -d $(ECO_FIX_EDIT)/tb || { echo "eco-fix: no rtl/ and tb/ in $(ECO_FIX_EDIT)"; exit 1; }
	rm -rf $(ECO_FIX)/diff && mkdir -p $(ECO_FIX)/diff/a $(ECO_FIX)/diff/b
	cp -r rtl tb $(ECO_FIX)/diff/a/ && cp -r $(ECO_FIX_EDIT)/rtl $(ECO_FIX_EDIT)/tb $(ECO_FIX)/diff/b/
	cd $(ECO_FIX)/diff && { git diff --no-index --no-prefix a/rtl b/rtl; test $$? -eq 1; } > $(CURDIR)/eco/fix/rtl.patch
	cd $(ECO_FIX)/diff && { git diff --no-index --no-prefix a/tb b/tb; test $$? -eq 1; } > $(CURDIR)/eco/fix/bench.patch
	@grep -c '^diff ' eco/fix/rtl.patch eco/fix/bench.patch

# Build the patched bench with tb/bench.mk's rules in a folder of its own and run all its runs. Set
# ECO_FIX_BENCH_RTL=rtl to run it on release 1.3's RTL.
ECO_FIX_BENCH_RTL ?= $(ECO_FIX_RTL)
ECO_FIX_BENCH := $(ECO_FIX)/bench$(if $(filter rtl,$(ECO_FIX_BENCH_RTL)),_base)
ECO_FIX_BENCH_SOURCES = $(ECO_FIX_BENCH_RTL)/rtu_pkg.sv \
  $(filter-out %/rtu_pkg.sv,$(sort $(wildcard $(ECO_FIX_BENCH_RTL)/*.sv))) \
  sim/fakeram7_128x64.v sim/fakeram_256x64.v $(BENCH_CELLS) \
  $(addprefix $(ECO_FIX_TB)/,rtu_tb_pkg.sv rtu_tb_host.sv rtu_tb_node_cache.sv rtu_tb.sv)

eco-fix-bench-run: $(ECO_FIX)/rtl.patched $(ECO_FIX)/tb.patched
	@echo "eco-fix: patched bench on $(ECO_FIX_BENCH_RTL), in $(ECO_FIX_BENCH)"
	@start=$$(date +%s.%N); \
	$(MAKE) --no-print-directory bench BENCH=$(ECO_FIX_BENCH) BENCH_SOURCES="$(ECO_FIX_BENCH_SOURCES)"; status=$$?; \
	echo "eco-fix: bench took $$(echo "$$(date +%s.%N) - $$start" | bc) s"; exit $$status

# Synthesize the patched RTL as the frozen top is synthesized, remap it to the updated kit as eco-synth does,
# and prove it equal to the patched RTL.
ECO_FIX_FROZEN_SYNTH := $(ECO_FIX)/synth_frozen
ECO_FIX_SYNTH := $(ECO_FIX)/synth

$(ECO_FIX_FROZEN_SYNTH)/rtu.sha: $(ECO_FIX)/rtl.patched FORCE
	$(call stamp,$(ECO_FIX)/rtl.patched $(TOP_SDC) tools/synth.tcl tools/tools.mk tools/eco_fix.mk)

$(ECO_FIX_FROZEN_SYNTH)/rtu.v: $(ECO_FIX_FROZEN_SYNTH)/rtu.sha
	@echo "eco-fix: synth rtu from $(ECO_FIX_RTL), with rtu_slice as a black box"
	$(call synthesize_copy,rtu,$(ECO_FIX_RTL),$(ECO_FIX_FROZEN_SYNTH),rtu_slice)
	tclsh flow/slice/cell_counts.tcl $@

$(ECO_FIX_SYNTH)/rtu.v: $(ECO_FIX_FROZEN_SYNTH)/rtu.v eco/synth_remap.py eco/replacements.txt eco/banned_cells.txt
	@mkdir -p $(@D)
	rm -rf $(ECO_FIX_SYNTH)/rtu.stages && cp -r $(ECO_FIX_FROZEN_SYNTH)/rtu.stages $(ECO_FIX_SYNTH)/
	python3 eco/synth_remap.py $< $@

eco-fix-synth: $(ECO_FIX_SYNTH)/rtu.v
	$(SIGNOFF_MAKE) equivalence-top-synth EQUIVALENCE_SYNTH=$(ECO_FIX_SYNTH) EQUIVALENCE_NAME=eco-fix-top-synth \
	  EQUIVALENCE_RTL_DIR=$(ECO_FIX_RTL)
