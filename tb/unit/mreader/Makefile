# ============================================================================
# Makefile
# Reader and read arbiter unit testbench
# ============================================================================

ROOT    := $(abspath $(CURDIR)/../../..)
BUILD   := $(ROOT)/build/unit_rw/mreader
RTL     := $(ROOT)/rtl
SOURCES := $(RTL)/abacot_pkg.sv $(RTL)/clock_gate.sv $(ROOT)/tb/cells/ICGx1_ASAP7_75t_L.sv \
           $(RTL)/axi_rd_arb.sv $(RTL)/mreader.sv $(ROOT)/tb/abacot_random_pkg.sv $(CURDIR)/mreader_tb.sv
SEEDS   := 1 2 3 4

.PHONY: all run clean

all: run

$(BUILD)/mreader_tb: $(SOURCES)
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -j 4 --top-module mreader_tb \
	  -Mdir $(BUILD) -o mreader_tb $(SOURCES)

run: $(BUILD)/mreader_tb
	@for seed in $(SEEDS); do \
	  $(BUILD)/mreader_tb +seed=$$seed > $(BUILD)/seed$$seed.log 2>&1; \
	  if grep -q "BENCH PASS" $(BUILD)/seed$$seed.log && ! grep -q "%Error" $(BUILD)/seed$$seed.log; then \
	    echo "seed $$seed pass"; \
	  else \
	    echo "seed $$seed FAIL, see $(BUILD)/seed$$seed.log"; exit 1; \
	  fi; \
	done

clean:
	rm -rf $(BUILD)

# ---------------------------------------------------------------------------
# Readers with the merge sorter
# ---------------------------------------------------------------------------
MERGE_BUILD   := $(ROOT)/build/unit_rw/merge
MERGE_SOURCES := $(RTL)/abacot_pkg.sv $(RTL)/clock_gate.sv $(ROOT)/tb/cells/ICGx1_ASAP7_75t_L.sv \
                 $(ROOT)/model/macros/fakeregfile_128x64.sv $(RTL)/sram_runbuf.sv \
                 $(RTL)/axi_rd_arb.sv $(RTL)/mreader.sv $(RTL)/msort_leaf.sv $(RTL)/msort_window.sv \
                 $(RTL)/msort_array.sv $(RTL)/msort.sv $(ROOT)/tb/abacot_random_pkg.sv $(CURDIR)/merge_tb.sv

.PHONY: merge

$(MERGE_BUILD)/merge_tb: $(MERGE_SOURCES) $(CURDIR)/review_answers.svh
	mkdir -p $(MERGE_BUILD)
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -j 4 --top-module merge_tb \
	  -Mdir $(MERGE_BUILD) -o merge_tb $(MERGE_SOURCES)

$(MERGE_BUILD)/merge_tb: $(CURDIR)/review_group.svh

merge: $(MERGE_BUILD)/merge_tb
	@failed=0; \
	for args in "+seed=1" "+seed=1 +reset_between" "+seed=2" "+seed=3"; do \
	  log=$(MERGE_BUILD)/$$(echo $$args | tr -d '+ =').log; \
	  $(MERGE_BUILD)/merge_tb $$args +verilator+error+limit+100 > $$log 2>&1; \
	  if grep -q "BENCH PASS" $$log && ! grep -q "%Error" $$log; then \
	    echo "$$args pass"; \
	  else \
	    echo "$$args FAIL, see $$log"; failed=1; \
	  fi; \
	done; \
	exit $$failed
