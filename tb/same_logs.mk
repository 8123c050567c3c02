# ============================================================================
# same_logs.mk
# Unit, reset and scan benches in both simulators
# ============================================================================

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------
# Each bench runs with every seed of SAME_SEEDS in the simulator and in
# Verilator, and the two logs must agree line for line once each simulator's
# own report lines are cut down to their messages. The reset bench draws
# nothing and runs once.
SAME_DIR         := $(BUILD)/same_logs
SAME_BENCHES     ?= fp32 ppgen salu msort mreader merge mwriter netif regblk reset scan
SAME_SEEDS       ?= 1 2
SAME_ERROR_LIMIT := 100
SAME_RANDOM      := tb/abacot_random_pkg.sv
SAME_GATE        := rtl/abacot_pkg.sv rtl/clock_gate.sv tb/cells/ICGx1_ASAP7_75t_L.sv
SAME_VERILATOR   := verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2

SAME_FILES_fp32    := rtl/fp32_add.sv rtl/fp32_mul.sv rtl/fp32_min.sv $(SAME_RANDOM) \
                      tb/unit/fp32/fp32_reference_pkg.sv tb/unit/fp32/fp32_tb.sv
SAME_FILES_ppgen   := $(SAME_GATE) rtl/fp32_add.sv rtl/fp32_mul.sv rtl/ppgen.sv $(SAME_RANDOM) \
                      tb/unit/fp32/fp32_reference_pkg.sv tb/unit/ppgen/ppgen_tb.sv
SAME_FILES_salu    := $(SAME_GATE) rtl/fp32_add.sv rtl/fp32_mul.sv rtl/fp32_min.sv rtl/salu.sv \
                      $(SAME_RANDOM) tb/unit/fp32/fp32_reference_pkg.sv tb/unit/salu/salu_tb.sv
SAME_FILES_msort   := $(shell cat tb/unit/msort/msort_tb.f)
SAME_FILES_mreader := $(SAME_GATE) rtl/axi_rd_arb.sv rtl/mreader.sv $(SAME_RANDOM) tb/unit/mreader/mreader_tb.sv
SAME_FILES_merge   := $(SAME_GATE) model/macros/fakeregfile_128x64.sv rtl/sram_runbuf.sv rtl/axi_rd_arb.sv \
                      rtl/mreader.sv rtl/msort_leaf.sv rtl/msort_window.sv rtl/msort_array.sv rtl/msort.sv \
                      $(SAME_RANDOM) tb/unit/mreader/merge_tb.sv
SAME_FILES_mwriter := $(SAME_GATE) model/macros/fakeram_256x64.sv rtl/sram_stage.sv rtl/mwriter_inbox.sv \
                      rtl/mwriter.sv $(SAME_RANDOM) tb/unit/mwriter/mwriter_tb.sv
SAME_FILES_netif   := tb/cells/ICGx1_ASAP7_75t_L.sv model/macros/fakeregfile_64x64.sv rtl/clock_gate.sv \
                      $(SAME_RANDOM) tb/unit/netif/sync_bits_random.sv rtl/reset_sync.sv rtl/sram_netq.sv \
                      rtl/gray_decode.sv rtl/secded_encode.sv rtl/secded_syndrome.sv rtl/secded_correct.sv \
                      rtl/netif_fetch.sv rtl/netif_hdrq.sv rtl/netif_event_count.sv rtl/netif_core.sv \
                      rtl/netif_net.sv rtl/netif.sv tb/unit/netif/netif_tb.sv
SAME_FILES_regblk  := $(SAME_GATE) rtl/reset_sync.sv rtl/regblk_axil.sv rtl/regblk_queue.sv rtl/regblk.sv \
                      rtl/dseq.sv $(SAME_RANDOM) tb/unit/regblk/regblk_tb.sv
SAME_FILES_reset    = $(RTL_FILES) $(MACRO_MODELS) tb/cells/ICGx1_ASAP7_75t_L.sv tb/reset/abacot_reset_tb.sv

SAME_TOP_reset     := abacot_reset_tb
SAME_TOP_scan      := scan_shift_tb
SAME_PARAMS_msort  := WAYS=12
SAME_SEEDS_reset   := 1

# The sequence of the register bench stays in one C++ function, as in its
# own Makefile
SAME_OPTIONS_regblk := --output-split-cfuncs 0

# Plusargs beside the seed, $(1)
SAME_ARGS_netif     = +net_offset=0.$(1)$(1)
SAME_ARGS_regblk    = +phase=$(if $(filter %1 %3 %5 %7 %9,$(1)),0,1)

# The network interface bench's synchronizer models and some link-side
# registers have no reset. They start unknown in the simulator and at 0 in
# Verilator, and the unknowns delayed the first exchange after reset by a
# few cycles, so the simulator starts registers at 0 for this bench.
SAME_SIM_OPTIONS_netif = $(SAME_ZERO_START)

# Listed misses run and are compared like the others, and their differences
# are printed, but they do not fail the target
SAME_LISTED        :=

same_top   = $(or $(SAME_TOP_$(1)),$(1)_tb)
same_seeds = $(or $(SAME_SEEDS_$(1)),$(SAME_SEEDS))

# ----------------------------------------------------------------------------
# Scan bench
# ----------------------------------------------------------------------------
# The scan bench shifts through a gate netlist, the placed one by default.
# Another build's netlist and chain file can be given instead. A missing
# netlist fails the run and is never built from here.
#
# Both runs take the zero-delay cell models that the power runs write from
# the typical Liberty files. In Verilator the kit's models lose every flop's
# clock and data, which reach them through nets that only the timing checks
# drive, and their primitive flops pass a bit through a whole chain in one
# edge. The netlist's C++ is compiled without optimization, which takes
# minutes where the optimized build took hours.
SAME_SCAN_NETLIST ?= $(PLACED_NETLIST)
SAME_SCAN_CHAINS  ?= $(SCAN_CHAINS)
SAME_SIM_OPTIONS_scan = $(SAME_NO_DELAYS)
SAME_OPTIONS_scan    := -CFLAGS -O0
SAME_SCAN_SETUP      := $(SAME_DIR)/scan/setup

ifeq ($(wildcard $(SAME_SCAN_NETLIST)),)
$(SAME_SCAN_SETUP)/files.f: FORCE
	@echo "same-logs: no scan netlist $(SAME_SCAN_NETLIST), give SAME_SCAN_NETLIST and SAME_SCAN_CHAINS"; exit 1
else
$(SAME_SCAN_SETUP)/files.f: $(SAME_SCAN_NETLIST) $(SAME_SCAN_CHAINS) $(SCAN_BENCH) $(SAME_RANDOM) \
		scripts/scan_bench.py scripts/liberty_models.py $(CELLS)
	rm -rf $(@D) && mkdir -p $(@D)
	$(PYTHON) scripts/liberty_models.py $(@D)/cells.sv $(addprefix --lib ,$(POWER_TT_LIBS)) \
	    --netlist $(SAME_SCAN_NETLIST) $(addprefix --skip ,$(POWER_MACROS))
	$(PYTHON) scripts/scan_bench.py $(SAME_SCAN_CHAINS) $(SAME_SCAN_NETLIST) $(@D)/scan_setup.sv $(SCAN_PORTS)
	printf '%s\n' $(@D)/cells.sv $(MACRO_MODELS) $(SAME_SCAN_NETLIST) $(@D)/scan_setup.sv $(SAME_RANDOM) \
	    $(SCAN_BENCH) > $@
endif

SAME_FILES_scan = $(shell cat $(SAME_SCAN_SETUP)/files.f 2>/dev/null)

# ----------------------------------------------------------------------------
# Verilator builds
# ----------------------------------------------------------------------------
# Bench $(1)
define same_build
$(SAME_DIR)/$(1)/files.f: $$(SAME_FILES_$(1)) tb/same_logs.mk $(if $(filter scan,$(1)),$(SAME_SCAN_SETUP)/files.f)
	@mkdir -p $$(@D)
	printf '%s\n' $$(SAME_FILES_$(1)) > $$@

$(SAME_DIR)/$(1)/obj/bench: $(SAME_DIR)/$(1)/files.f
	rm -rf $$(@D)
	$(SAME_VERILATOR) $$(SAME_OPTIONS_$(1)) --top-module $(call same_top,$(1)) \
	    $(foreach param,$(SAME_PARAMS_$(1)),-G$(param)) --Mdir $$(@D) -o bench -f $$< \
	    > $(SAME_DIR)/$(1)/build.log 2>&1 || { grep -E '%Error' $(SAME_DIR)/$(1)/build.log | head -20; exit 1; }
endef
$(foreach bench,$(SAME_BENCHES),$(eval $(call same_build,$(bench))))

# ----------------------------------------------------------------------------
# Runs and comparison
# ----------------------------------------------------------------------------
# Verilator's reports cut down as the simulator's are in tools/tools.mk
SAME_VERILATOR_CLEAN := sed -E -e '/^- /d' -e '/^Aborting\.\.\.$$/d' -e '/^%Error: [^ ]+:[0-9]+: Verilog \$$stop$$/d' \
	-e '/^-Info: .*Verilog \$$stop, ignored/d' \
	-e "s/^(\[[^]]*\] )?%Error: [^ ]+:[0-9]+: Assertion failed in [^ ]+: 'assert' failed\.$$/error: assertion failed/" \
	-e 's/^(\[[^]]*\] )?%(Error|Fatal): [^ ]+:[0-9]+: Assertion failed in [^ ]+: /\L\2\E: /' \
	-e 's/^(\[[^]]*\] )?%Warning: [^ ]+:[0-9]+: [^ ]+: /warning: /' \
	-e 's/^(\[[^]]*\] )?-Info: [^ ]+:[0-9]+: [^ ]+: /info: /'

# Bench $(1), seed $(2), logs under $(3). Neither exit code counts, because
# a bench with a listed miss ends in BENCH FAIL in both.
define same_run
$(SAME_DIR)/$(1)/obj/bench +seed=$(2) $(call SAME_ARGS_$(1),$(2)) +verilator+error+limit+$(SAME_ERROR_LIMIT) \
    > $(3).verilator.log 2>&1 || true; \
$(call same_logs_sim,$(SAME_DIR)/$(1)/files.f,$(call same_top,$(1)),$(SAME_SIM_OPTIONS_$(1)) \
    $(foreach param,$(SAME_PARAMS_$(1)),$(call same_logs_param,$(firstword $(subst =, ,$(param))),$(lastword $(subst =, ,$(param))))) \
    +seed=$(2) $(call SAME_ARGS_$(1),$(2)),$(3).simulator.log) || true; \
$(SAME_VERILATOR_CLEAN) $(3).verilator.log > $(3).verilator.clean; \
$(SAME_SIM_CLEAN) $(3).simulator.log > $(3).simulator.clean
endef

# The bad case sets the simulator's log of fp32 with seed 1 against
# Verilator's with seed 2, and the comparison must find them apart.
SAME_CASE := $(SAME_DIR)/bad_case/fp32

.PHONY: same-logs
same-logs: $(foreach bench,$(SAME_BENCHES),$(SAME_DIR)/$(bench)/obj/bench) $(SAME_DIR)/fp32/obj/bench
	@mkdir -p $(SAME_DIR)/bad_case
	@$(call same_run,fp32,1,$(SAME_CASE)1); $(call same_run,fp32,2,$(SAME_CASE)2); \
	status=0; $(PYTHON) scripts/same_logs.py $(SAME_CASE)1.simulator.clean $(SAME_CASE)2.verilator.clean \
	    --name "bad case" --shown 1 > $(SAME_DIR)/bad_case/compare.log || status=$$?; \
	cat $(SAME_DIR)/bad_case/compare.log; \
	if [ $$status -ne 1 ] || ! grep -q DIFFER $(SAME_DIR)/bad_case/compare.log; then \
	    echo "same-logs: fp32 of seed 1 against seed 2 was not refused (exit $$status)"; exit 1; \
	fi
	@echo "same-logs: fp32 of seed 1 against seed 2 refused as expected"
	@same=0; differ=0; listed=0; \
	$(foreach bench,$(SAME_BENCHES),$(foreach seed,$(call same_seeds,$(bench)),\
	$(call same_run,$(bench),$(seed),$(SAME_DIR)/$(bench)/seed$(seed)); \
	if $(PYTHON) scripts/same_logs.py $(SAME_DIR)/$(bench)/seed$(seed).simulator.clean \
	    $(SAME_DIR)/$(bench)/seed$(seed).verilator.clean --name "$(bench) seed $(seed)"; then \
	    same=$$((same + 1)); \
	elif [ -n "$(filter $(bench),$(SAME_LISTED))" ]; then \
	    echo "same-logs: $(bench) seed $(seed) is a listed miss"; listed=$$((listed + 1)); \
	else differ=$$((differ + 1)); fi;)) \
	echo "same-logs: $$same runs agree, $$listed listed misses, $$differ differ or could not be judged"; \
	[ $$differ -eq 0 ]
