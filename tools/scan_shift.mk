# Scan shift simulation of the slice netlist

SCAN_SHIFT := $(CHECKED_SLICE)/scan_shift
SCAN_SHIFT_NETLIST ?= $(CHECKED_SLICE)/final.v
SCAN_SHIFT_SEED ?= 1
SCAN_CUT_CHAIN ?= 17
SCAN_CUT_POSITION ?= 200

KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODEL_FILES := $(addprefix $(KIT_MODELS)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
  OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)
SCAN_SHIFT_SOURCES := rtl/rtu_pkg.sv tests/scan_shift/scan_shift_tb.sv sim/fakeram7_128x64.v sim/fakeram_256x64.v

.PHONY: scan-shift-slice scan-shift-slice-cut

# The kit ships RVT models only. The LVT cells get a copy renamed at run time.
$(SCAN_SHIFT)/cells_lvt.v: $(KIT_MODEL_FILES)
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $^ > $@

# shift simulation: $(call scan_shift,NETLIST,LOG)
define scan_shift
poppy sim -nospecify --timescale 1ns/1ps --threads $(THREADS) --build-threads $(THREADS) --top scan_shift_tb \
  $(SCAN_SHIFT_SOURCES) $(1) $(addprefix -v ,$(KIT_MODEL_FILES) $(SCAN_SHIFT)/cells_lvt.v) \
  +chains=$(CHECKED_SLICE)/scan_chains.tsv +seed=$(SCAN_SHIFT_SEED) > $(2) 2>&1
endef

scan-shift-slice: $(SCAN_SHIFT_NETLIST) $(CHECKED_SLICE)/scan_chains.tsv $(SCAN_SHIFT)/cells_lvt.v
	@echo "scan shift: $(SCAN_SHIFT_NETLIST)"
	$(call scan_shift,$(SCAN_SHIFT_NETLIST),$(SCAN_SHIFT)/shift.log) || { grep '^scan shift' $(SCAN_SHIFT)/shift.log; tail -5 $(SCAN_SHIFT)/shift.log; exit 1; }
	grep -E '^scan shift: (PASS|chain)' $(SCAN_SHIFT)/shift.log

# Open one link of a copy of the netlist, and pass only if the shift test then fails.
scan-shift-slice-cut: $(SCAN_SHIFT_NETLIST) $(CHECKED_SLICE)/scan_order.tsv $(SCAN_SHIFT)/cells_lvt.v
	tclsh tests/scan_shift/cut_chain.tcl $(SCAN_SHIFT_NETLIST) $(CHECKED_SLICE)/scan_order.tsv \
	  $(SCAN_CUT_CHAIN) $(SCAN_CUT_POSITION) $(SCAN_SHIFT)/cut.v
	if $(call scan_shift,$(SCAN_SHIFT)/cut.v,$(SCAN_SHIFT)/cut.log); then \
	  echo "scan shift: the cut chain passed, so the test misses a break"; exit 1; fi
	grep -E 'FAIL|^scan shift: (chain .*, [1-9][0-9]* wrong|chain [ 0-9]+, cycle)' $(SCAN_SHIFT)/cut.log
	@echo "scan shift: the cut chain fails, as it must"
