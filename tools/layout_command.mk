# Layout step whose failure the caller judges: $(call layout_command,SCRIPT,LOG[,ENVIRONMENT])
layout_command = $(3) CELL_VT="$(CELL_VT)" laypnr -exit $(1) > $(2) 2>&1
