# Cells by unit

# Each unit of a level's RTL is synthesized alone, with the level's synthesis settings and its instance's
# parameters, and the table compares their sum with the level's own netlist.
UNIT_CELL_INPUTS := $(RTL) tools/unit_cells.tcl tools/unit_cells.mk constraints/units.sdc checks/unit_cells.py \
  checks/netlist_cells.py

# unit table: $(call unit_cells,MODULE,NAME[,SKIPPED MODULE])
define unit_cells
@mkdir -p build/cells/$(1)
python3 checks/unit_cells.py list rtl/$(1).sv --skip $(3) > build/cells/$(1)/units.txt
while read -r instance module parameters; do \
  echo "synth: unit $$instance ($$module $$parameters)"; \
  SYNTH_VT="$(CELL_VT)" SYNTH_THREADS=$(THREADS) gatesyn tools/unit_cells.tcl $$module $$instance build/cells/$(1) \
    $$parameters > build/cells/$(1)/$$instance.log 2>&1 || { tail -20 build/cells/$(1)/$$instance.log; exit 1; }; \
done < build/cells/$(1)/units.txt
python3 checks/unit_cells.py table rtl/$(1).sv --skip $(3) --level $(2) --flat build/synth/$(1).v \
  --registers build/synth/$(1).registers.tsv --units build/cells/$(1) > $@.new
mv $@.new $@
endef

.PHONY: unit-cells
unit-cells: build/cells/units_slice.tsv build/cells/units_top.tsv

build/cells/units_slice.tsv: build/synth/rtu_slice.v $(UNIT_CELL_INPUTS)
	$(call unit_cells,rtu_slice,slice)

build/cells/units_top.tsv: build/synth/rtu.v $(UNIT_CELL_INPUTS)
	$(call unit_cells,rtu,top,rtu_slice)
