# Equivalence checks

# eqcheck refuses a path through a symbolic link, and build is one. Each check therefore runs in the real
# folder of build/eqcheck/NAME, with its inputs one folder below in in/.
EQCHECK_ROOT := build/eqcheck
EQCHECK_FOLDER = $(EQCHECK_ROOT)/$(EQCHECK_NAME)
EQCHECK_THREADS := $(or $(THREADS),4)
EQCHECK_BUDGET ?= 600

# netlists under proof, and the names that callers outside this folder give them
EQCHECK_SYNTH ?= $(or $(EQUIVALENCE_SYNTH),build/synth)
# PLACED_DATABASE names the placed or routed slice outside this folder
PLACED_DATABASE ?= build/slice/placed.odb
EQCHECK_PLACED ?= $(PLACED_DATABASE)

# libraries at the slow corner, in the flavours that synthesis and layout use
EQCHECK_VT = $(or $(CELL_VT),RVT LVT)
EQCHECK_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQCHECK_LIB_GROUPS := AO INVBUF OA SEQ SIMPLE
EQCHECK_LIBS = $(realpath \
  $(foreach vt,$(EQCHECK_VT),$(foreach group,$(EQCHECK_LIB_GROUPS), \
    $(firstword $(wildcard $(EQCHECK_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))) \
  $(EQCHECK_LIB_DIR)/fakeram7_128x64.lib $(EQCHECK_LIB_DIR)/fakeram_256x64.lib)
EQCHECK_LIB_COUNT = $(words $(foreach vt,$(EQCHECK_VT),$(EQCHECK_LIB_GROUPS)) sram128 sram256)

# RTL, package first
# The RTL folder is named by the flow as EQUIVALENCE_RTL_DIR.
EQUIVALENCE_RTL_DIR ?= rtl
EQCHECK_RTL_DIR = $(EQUIVALENCE_RTL_DIR)
EQCHECK_RTL := $(filter %/rtu_pkg.sv,$(wildcard $(EQCHECK_RTL_DIR)/*.sv)) \
  $(filter-out %/rtu_pkg.sv,$(sort $(wildcard $(EQCHECK_RTL_DIR)/*.sv)))

eqcheck_comma := ,
eqcheck_space := $(subst ,, )
eqcheck_quoted = $(subst $(eqcheck_space),$(eqcheck_comma) ,$(strip $(patsubst %,'%',$(1))))

# Check the inputs, start a fresh folder and write the reference from the RTL.
define eqcheck_start
@echo "eqcheck: $(EQCHECK_NAME): $(EQCHECK_NETLIST) against the RTL of $(EQCHECK_TOP)"
@rm -rf $(EQCHECK_FOLDER) && mkdir -p $(EQCHECK_FOLDER)/in
@test $(words $(EQCHECK_LIBS)) -eq $(EQCHECK_LIB_COUNT) || \
  { echo "eqcheck: $(EQCHECK_NAME): FAIL, the libraries for $(EQCHECK_VT) are not all" \
    "in '$(EQCHECK_LIB_DIR)'" >&2; exit 1; }
@test -e $(EQCHECK_RTL_DIR)/rtu_pkg.sv || \
  { echo "eqcheck: $(EQCHECK_NAME): FAIL, no RTL in $(EQCHECK_RTL_DIR)" >&2; exit 1; }
@for input in $(EQCHECK_NETLIST) $(EQCHECK_HINTS); do \
  test -e $$input || \
    { echo "eqcheck: $(EQCHECK_NAME): FAIL, $$input is missing (make $(EQCHECK_SOURCE))" >&2; exit 1; }; \
done
@newer=$$(find $(EQCHECK_RTL) -newer $(EQCHECK_NETLIST) | head -1); \
  test -z "$$newer" || echo "eqcheck: $(EQCHECK_NAME): note, $$newer is newer than $(EQCHECK_NETLIST)"

@echo "eqcheck: $(EQCHECK_NAME): reference"
@gatesyn ref --top $(EQCHECK_TOP) $(EQCHECK_REFERENCE) $(addprefix --lib ,$(EQCHECK_LIBS)) \
  --threads $(EQCHECK_THREADS) --findings $(EQCHECK_FOLDER)/ref.findings -o $(EQCHECK_FOLDER)/in/ref.v \
  $(EQCHECK_RTL) \
  > $(EQCHECK_FOLDER)/ref.log 2>&1 || { tail -20 $(EQCHECK_FOLDER)/ref.log; exit 1; }
@grep -E '^(x|z|undriven|latch|init|full_case|parallel_case|stop) ' $(EQCHECK_FOLDER)/ref.findings \
  | sed 's/^/eqcheck: $(EQCHECK_NAME): reference finding: /' || true
@cp -r $(EQCHECK_HINTS) $(EQCHECK_FOLDER)/in/stages
endef

# Write the job, run it and judge the exit code.
define eqcheck_prove
@sed -e "s|@TOP@|$(EQCHECK_TOP)|" -e "s|@CLOCKS@|$(call eqcheck_quoted,$(EQCHECK_CLOCKS))|" \
  -e "s|@LIBERTY@|$(call eqcheck_quoted,$(EQCHECK_LIBS))|" -e "s|@THREADS@|$(EQCHECK_THREADS)|" \
  -e "s|@BUDGET@|$(EQCHECK_BUDGET)|" tools/eqcheck/job.yaml.in > $(EQCHECK_FOLDER)/job.yaml
@$(if $(EQCHECK_KEYS),printf '%s\n' $(EQCHECK_KEYS) >> $(EQCHECK_FOLDER)/job.yaml,true)

@echo "eqcheck: $(EQCHECK_NAME): proving with $(EQCHECK_THREADS) threads, at most $(EQCHECK_BUDGET) s"
@cd -P $(EQCHECK_FOLDER) || exit 1; start=$$(date +%s); \
  flock ../.lock eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
  echo "eqcheck: $(EQCHECK_NAME): exit $$status after $$(( $$(date +%s) - start )) s"; \
  grep -E '\[eqcheck\] (Found difference|diagnosis|Verdict)' run.log \
    | sed 's/^.*\[eqcheck\] /eqcheck: $(EQCHECK_NAME): /'; \
  case $$status in \
    $(EQCHECK_EXPECT)) \
       echo "eqcheck: $(EQCHECK_NAME): PASS$(if $(filter 1,$(EQCHECK_EXPECT)), (a difference found))" ;; \
    0) echo "eqcheck: $(EQCHECK_NAME): FAIL, the bad netlist was proved equal" >&2; exit 1 ;; \
    1) echo "eqcheck: $(EQCHECK_NAME): FAIL, the netlist differs, see $(EQCHECK_FOLDER)/report.json" \
         "and difference.vcd" >&2; exit 1 ;; \
    2) echo "eqcheck: $(EQCHECK_NAME): FAIL, no answer, which can hide a real difference" >&2; exit 1 ;; \
    *) grep -q Verdict run.log || tail -5 run.log; \
       echo "eqcheck: $(EQCHECK_NAME): FAIL, the run was refused or could not start" >&2; exit 1 ;; \
  esac
endef

.PHONY: eqcheck eqcheck-slice-synth eqcheck-slice-placed eqcheck-top-synth eqcheck-bad

# names used outside this folder
.PHONY: equivalence equivalence-slice-synth equivalence-slice-placed equivalence-top-synth equivalence-bad
equivalence: eqcheck
equivalence-slice-synth: eqcheck-slice-synth
equivalence-slice-placed: eqcheck-slice-placed
equivalence-top-synth: eqcheck-top-synth
equivalence-bad: eqcheck-bad

eqcheck: eqcheck-slice-synth eqcheck-slice-placed eqcheck-top-synth

# slice netlist from synthesis
eqcheck-slice-synth: EQCHECK_NAME := $(or $(EQUIVALENCE_NAME),slice-synth)
eqcheck-slice-synth: EQCHECK_TOP := rtu_slice
eqcheck-slice-synth: EQCHECK_SOURCE := synth-slice
eqcheck-slice-synth: EQCHECK_NETLIST := $(EQCHECK_SYNTH)/rtu_slice.v
eqcheck-slice-synth: EQCHECK_HINTS := $(EQCHECK_SYNTH)/rtu_slice.stages
eqcheck-slice-synth: EQCHECK_CLOCKS := clk
eqcheck-slice-synth: EQCHECK_EXPECT := 0
eqcheck-slice-synth:
	$(eqcheck_start)
	@cp $(EQCHECK_NETLIST) $(EQCHECK_FOLDER)/in/net.v
	$(eqcheck_prove)

# Prove the placed slice with scan_en held low, so that every scan flop takes D. The scan outputs are taken
# off both sides, because the chains drive them once they are stitched.
eqcheck-slice-placed: EQCHECK_NAME := slice-placed
eqcheck-slice-placed: EQCHECK_TOP := rtu_slice
eqcheck-slice-placed: EQCHECK_SOURCE := place-slice
eqcheck-slice-placed: EQCHECK_NETLIST := $(EQCHECK_PLACED)
eqcheck-slice-placed: EQCHECK_HINTS := $(EQCHECK_SYNTH)/rtu_slice.stages
eqcheck-slice-placed: EQCHECK_REFERENCE := --remove-port scan_out
eqcheck-slice-placed: EQCHECK_CLOCKS := clk
eqcheck-slice-placed: EQCHECK_KEYS := 'constants: {scan_en: 0}'
eqcheck-slice-placed: EQCHECK_EXPECT := 0
eqcheck-slice-placed:
	$(eqcheck_start)
	@echo "eqcheck: $(EQCHECK_NAME): netlist of $(EQCHECK_NETLIST)"
	@NETLIST_DB=$(EQCHECK_NETLIST) NETLIST_VERILOG=$(EQCHECK_FOLDER)/rtu_slice.placed.v \
	  laypnr -exit tools/eqcheck/placed_netlist.tcl > $(EQCHECK_FOLDER)/netlist.log 2>&1 \
	  || { tail -20 $(EQCHECK_FOLDER)/netlist.log; exit 1; }
	@grep '^netlist: ' $(EQCHECK_FOLDER)/netlist.log | sed 's/^netlist: /eqcheck: $(EQCHECK_NAME): /'
	@tclsh tools/eqcheck/remove_ports.tcl $(EQCHECK_FOLDER)/rtu_slice.placed.v \
	  $(EQCHECK_FOLDER)/in/net.v rtu_slice scan_out
	$(eqcheck_prove)

# Top netlist from synthesis, with every rtu_slice a black box on both sides and compared at its pins. With
# two clocks the check needs control_rule off. It then does not look for a glitch that the netlist adds on a
# clock, gated clock or asynchronous clear, nor for the crossings between clk and reg_clk, which are left to
# sign-off's crossing check.
eqcheck-top-synth: EQCHECK_NAME := $(or $(EQUIVALENCE_NAME),top-synth)
eqcheck-top-synth: EQCHECK_TOP := rtu
eqcheck-top-synth: EQCHECK_SOURCE := synth-top
eqcheck-top-synth: EQCHECK_NETLIST := $(EQCHECK_SYNTH)/rtu.v
eqcheck-top-synth: EQCHECK_HINTS := $(EQCHECK_SYNTH)/rtu.stages
eqcheck-top-synth: EQCHECK_REFERENCE := --blackbox rtu_slice
eqcheck-top-synth: EQCHECK_CLOCKS := clk reg_clk
eqcheck-top-synth: EQCHECK_KEYS := 'control_rule: off'
eqcheck-top-synth: EQCHECK_EXPECT := 0
eqcheck-top-synth:
	$(eqcheck_start)
	@cp $(EQCHECK_NETLIST) $(EQCHECK_FOLDER)/in/net.v
	$(eqcheck_prove)

# Swap two inputs of one AO21 in a copy of the slice netlist, to show that the check fails on it. Only exit 1
# (a difference found) passes.
eqcheck-bad: EQCHECK_NAME := bad
eqcheck-bad: EQCHECK_TOP := rtu_slice
eqcheck-bad: EQCHECK_SOURCE := synth-slice
eqcheck-bad: EQCHECK_NETLIST := $(EQCHECK_SYNTH)/rtu_slice.v
eqcheck-bad: EQCHECK_HINTS := $(EQCHECK_SYNTH)/rtu_slice.stages
eqcheck-bad: EQCHECK_CLOCKS := clk
eqcheck-bad: EQCHECK_EXPECT := 1
eqcheck-bad:
	$(eqcheck_start)
	@tclsh tools/eqcheck/swap_pins.tcl $(EQCHECK_NETLIST) $(EQCHECK_FOLDER)/in/net.v \
	  'AO21x1_ASAP7_75t_[A-Z]+' A1 B
	$(eqcheck_prove)
