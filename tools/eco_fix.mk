# Synthesis of the ECO design's patched RTL

# $(call synthesize_copy,TOP,RTL_FOLDER,OUT_FOLDER[,BLACKBOX]): tools/synth.tcl reads rtl/ and constraints/
# from the folder it starts in, so it runs in OUT_FOLDER/work with both linked there.
define synthesize_copy
rm -rf $(3)/work && mkdir -p $(3)/work
ln -s $(realpath $(2)) $(3)/work/rtl
ln -s $(CURDIR)/constraints $(3)/work/constraints
cd $(3)/work && SYNTH_VT="$(CELL_VT)" SYNTH_THREADS=$(THREADS) gatesyn $(CURDIR)/tools/synth.tcl $(1) $(realpath $(3)) $(4) \
  > $(realpath $(3))/$(1).log 2>&1 || { tail -20 $(realpath $(3))/$(1).log; exit 1; }
grep -E '^(cells|registers|area|worst slack|total negative slack)' $(3)/$(1).log
endef
