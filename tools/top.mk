# Tool commands of the top's layout

TOP_THREADS := 4

# layout step: $(call top_layout,SCRIPT,LOG)
define top_layout
CELL_VT="$(CELL_VT)" laypnr -threads $(TOP_THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
grep -E '^[a-z]+: ' $(2) || true
endef

# print the global route's own figures: $(call top_layout_summary,LOG)
define top_layout_summary
grep -E '^(worst slack|tns)|GRT-0096|GRT-9011|^Total |^M[1-9] ' $(1) || true
endef

# picture by OpenROAD's GUI without a display: $(call top_picture,DEF,PNG[,CONGESTION REPORT])
define top_picture
QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_FILE=$(2) $(if $(3),PICTURE_CONGESTION=$(3)) CELL_VT="$(CELL_VT)" \
  openroad -gui -no_splash -exit -threads $(TOP_THREADS) flow/top/picture.tcl > $(2:.png=.picture.log) 2>&1 \
  || { tail -20 $(2:.png=.picture.log); exit 1; }
grep -E '^picture: ' $(2:.png=.picture.log)
endef

# The back end's stages run with six threads.
TOP_BACKEND_THREADS := 6

# back-end layout step: $(call top_backend,SCRIPT,LOG)
define top_backend
LAYOUT_THREADS=$(TOP_BACKEND_THREADS) CELL_VT="$(CELL_VT)" laypnr -threads $(TOP_BACKEND_THREADS) -no_splash -exit $(1) > $(2) 2>&1 \
  || { tail -20 $(2); exit 1; }
grep -E '^[a-z]+: ' $(2) || true
endef
