# Tool commands of the sign-off checks

# flat timing of one mode at one corner: $(call flat_timing,MODE,CORNER,FOLDER)
define flat_timing
FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_PARASITICS)/$(2).spef \
  FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_SLICE_PARASITICS)/$(2).spef \
  FLAT_LIBERTY=$(CHECK_LIBERTY) FLAT_KIT_LIB=$(KIT_LIBERTY) FLAT_REPORT=$(3)/$(1)_$(2).rpt SPARE_RECORD=$(SPARE_RECORD) \
  laypnr -threads $(THREADS) -no_splash -exit checks/flat_timing.tcl > $(3)/$(1)_$(2).log 2>&1
endef

# Four-state simulation with the kit's cell models and no delays: $(call four_state,TOP,SOURCES,LOG[,PLUSARGS])
# The simulator starts every register at X and exits 1 on $error.
define four_state
poppy sim -nospecify --timescale 1ns/1ps --threads $(THREADS) --build-threads $(THREADS) --top $(1) \
  $(2) $(addprefix -v ,$(KIT_MODEL_FILES) $(CHECKS)/cells_lvt.v) $(4) > $(3) 2>&1
endef

# earliest arrival at the slice inputs in flat timing: $(call slice_input_delay,MODE,CORNER,FOLDER)
define slice_input_delay
FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_PARASITICS)/$(2).spef \
  FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_SLICE_PARASITICS)/$(2).spef \
  FLAT_LIBERTY=$(CHECK_LIBERTY) laypnr -threads $(THREADS) -no_splash -exit checks/slice_input_delay.tcl > $(3)/input_delay_$(1)_$(2).log 2>&1
endef

# command lists of OpenROAD and of the router: $(call command_lists,FOLDER)
define command_lists
COMMAND_LIST=$(1)/openroad.txt openroad -no_splash -exit checks/command_list.tcl > $(1)/openroad.log 2>&1 && \
  COMMAND_LIST=$(1)/router.txt laypnr -no_splash -exit checks/command_list.tcl > $(1)/router.log 2>&1
endef

# copy of a flow script that calls one of the router's own commands, the failing case of the command check:
# $(call router_command_copy,SCRIPT,COPY)
define router_command_copy
sed 's/^use_extraction_rules .*/set_extraction_rules_file $$extraction_rules/' $(1) > $(2)
endef
