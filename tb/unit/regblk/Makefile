# ============================================================================
# Makefile
# Register block and sequencer unit testbench
# ============================================================================

ROOT   := ../../..
BUILD  := $(ROOT)/build/unit_ctl/regblk
RUNS   ?= 0:1 1:2 0:3 1:4

SOURCES := \
  $(ROOT)/rtl/abacot_pkg.sv \
  $(ROOT)/tb/cells/ICGx1_ASAP7_75t_L.sv \
  $(ROOT)/rtl/clock_gate.sv \
  $(ROOT)/rtl/reset_sync.sv \
  $(ROOT)/rtl/regblk_axil.sv \
  $(ROOT)/rtl/regblk_queue.sv \
  $(ROOT)/rtl/regblk.sv \
  $(ROOT)/rtl/dseq.sv \
  $(ROOT)/tb/abacot_random_pkg.sv \
  regblk_tb.sv

.PHONY: run build
# Each run must end with BENCH PASS
run: build
	@status=0; for run in $(RUNS); do \
	  phase=$${run%%:*}; seed=$${run##*:}; log=$(BUILD)/phase$$phase.seed$$seed.log; \
	  $(BUILD)/Vregblk_tb +phase=$$phase +seed=$$seed > $$log 2>&1; \
	  grep -E "BENCH|phase|started|push at" $$log; \
	  grep -v "^- " $$log | tail -1 | grep -qx "BENCH PASS" || status=1; \
	done; exit $$status

# The sequence is kept in one C++ function, because Verilator 5.046 loses a
# fork's sync variable when it splits the sequence across files
build:
	mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module regblk_tb \
	  --output-split-cfuncs 0 -Mdir $(BUILD) -j 4 $(SOURCES) > $(BUILD)/build.log 2>&1
