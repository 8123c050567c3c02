# ============================================================================
# Makefile
# Network interface unit testbench
# ============================================================================

ROOT  := ../../..
BUILD := $(ROOT)/build/unit_ctl/netif
SEEDS ?= 1 2 3

SOURCES := \
  $(ROOT)/tb/cells/ICGx1_ASAP7_75t_L.sv \
  $(ROOT)/model/macros/fakeregfile_64x64.sv \
  $(ROOT)/rtl/clock_gate.sv \
  $(ROOT)/tb/abacot_random_pkg.sv \
  sync_bits_random.sv \
  $(ROOT)/rtl/reset_sync.sv \
  $(ROOT)/rtl/sram_netq.sv \
  $(ROOT)/rtl/gray_decode.sv \
  $(ROOT)/rtl/secded_encode.sv \
  $(ROOT)/rtl/secded_syndrome.sv \
  $(ROOT)/rtl/secded_correct.sv \
  $(ROOT)/rtl/netif_fetch.sv \
  $(ROOT)/rtl/netif_hdrq.sv \
  $(ROOT)/rtl/netif_event_count.sv \
  $(ROOT)/rtl/netif_core.sv \
  $(ROOT)/rtl/netif_net.sv \
  $(ROOT)/rtl/netif.sv \
  netif_tb.sv

.PHONY: run build
# Each run must end with BENCH PASS
run: build
	@status=0; for seed in $(SEEDS); do \
	  $(BUILD)/Vnetif_tb +seed=$$seed +net_offset=0.$$seed$$seed > $(BUILD)/seed$$seed.log 2>&1; \
	  grep -v "^- " $(BUILD)/seed$$seed.log | grep -E "BENCH|: "; \
	  grep -v "^- " $(BUILD)/seed$$seed.log | tail -1 | grep -qx "BENCH PASS" || status=1; \
	done; exit $$status

build:
	mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module netif_tb \
	  -Mdir $(BUILD) -j 4 $(SOURCES) > $(BUILD)/build.log 2>&1
