# Cell budget tables

# CELL_TABLES_BUILD names the folder whose synth/, slice/ and top/ stage files the tables read.
CELL_TABLES_BUILD ?= build

.PHONY: cell-tables
cell-tables: build/cells/units_slice.tsv build/cells/units_top.tsv
	@echo "cells: tables from $(CELL_TABLES_BUILD)"
	python3 checks/cell_stages.py --build $(CELL_TABLES_BUILD) > doc/cell_tables.rst.new
	mv doc/cell_tables.rst.new doc/cell_tables.rst
