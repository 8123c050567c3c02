# ============================================================================
# Makefile
# Writer unit testbench
# ============================================================================

ROOT    := $(abspath $(CURDIR)/../../..)
BUILD   := $(ROOT)/build/unit_rw/mwriter
RTL     := $(ROOT)/rtl
SOURCES := $(RTL)/abacot_pkg.sv $(RTL)/clock_gate.sv $(ROOT)/tb/cells/ICGx1_ASAP7_75t_L.sv \
           $(ROOT)/model/macros/fakeram_256x64.sv $(RTL)/sram_stage.sv \
           $(RTL)/mwriter_inbox.sv $(RTL)/mwriter.sv $(ROOT)/tb/abacot_random_pkg.sv $(CURDIR)/mwriter_tb.sv
SEEDS   := 1 2 3 4

.PHONY: all run clean

all: run

$(BUILD)/mwriter_tb: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -j 4 --top-module mwriter_tb \
	  -Mdir $(BUILD) -o mwriter_tb $(SOURCES)

run: $(BUILD)/mwriter_tb
	@for seed in $(SEEDS); do \
	  $(BUILD)/mwriter_tb +seed=$$seed > $(BUILD)/seed$$seed.log 2>&1; \
	  if grep -q "BENCH PASS" $(BUILD)/seed$$seed.log && ! grep -q "%Error" $(BUILD)/seed$$seed.log; then \
	    echo "seed $$seed pass"; \
	  else \
	    echo "seed $$seed FAIL, see $(BUILD)/seed$$seed.log"; exit 1; \
	  fi; \
	done

clean:
	rm -rf $(BUILD)
