# Activity bench

# Build the bench with an extra top around rtu_tb, with the options of the bench's own build:
# $(call activity_bench,FOLDER,TOP,SOURCES,LOG)
define activity_bench
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  -Wno-ZERODLY -Wno-SPECIFYIGN -Wno-INITIALDLY --x-initial unique --x-assign unique -j 2 -CFLAGS -O1 \
  --Mdir $(1) --top-module $(2) -o $(2) $(3) > $(4) 2>&1 || { tail -20 $(4); exit 1; }
endef
