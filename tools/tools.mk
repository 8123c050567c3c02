# ============================================================================
# tools.mk
# Rules that run gatesyn, eqcheck and poppy
# ============================================================================

# ----------------------------------------------------------------------------
# Tool versions
# ----------------------------------------------------------------------------
# A new version of a tool reruns the stages that use it.
$(STAMPS)/%.version: FORCE
	@mkdir -p $(@D)
	@$* --version > $@.new 2>&1
	@$(update_stamp)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
STAMP_synth = $(RTL_FILES) $(SDC_FILES) tools/synth.tcl \
	$(STAMPS)/cells.md5 $(STAMPS)/gatesyn.version

$(SYNTH_NETLIST): $(STAMPS)/synth.md5 $(CELLS)
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC="$(SDC_FILES)" CELLS_DIR=$(CELLS_DIR) \
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) \
	    gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { grep -E "ERROR|Error" $(SYNTH_DIR)/synth.log | head -20; exit 1; }
	@grep -E "FLOW-040|synth:" $(SYNTH_DIR)/synth.log

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ----------------------------------------------------------------------------
# eqcheck refuses paths through links (build may be one) and inputs in its
# own folder, so it runs in the real folder with its inputs in in/. Scan
# outputs are taken off both sides, and scan_en is held at 0.
EQ_DIR      := $(BUILD)/eqcheck
EQ_LIBS      = $(sort $(wildcard $(CELLS_DIR)/asap7sc7p5t_*_SS_*.lib.gz))
MACRO_LIBS  := $(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64,$(ASAP7)/lib/NLDM/$(macro).lib)
EQ_NETLIST  ?= $(PLACED_NETLIST)

STAMP_eqcheck = $(RTL_FILES) $(EQ_NETLIST) $(SYNTH_NETLIST) tools/remove_port.tcl \
	$(STAMPS)/gatesyn.version $(STAMPS)/eqcheck.version

eqcheck: $(EQ_DIR)/passed

$(EQ_DIR)/passed: $(STAMPS)/eqcheck.md5 $(CELLS)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQ_LIBS) $(MACRO_LIBS)) \
	    --remove-port scan_out --findings $(EQ_DIR)/in/findings.txt \
	    -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1
	tclsh tools/remove_port.tcl scan_out $(EQ_NETLIST) $(EQ_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$$(for lib in $(EQ_LIBS) $(MACRO_LIBS); do printf "'%s', " $$(realpath $$lib); done | sed 's/, $$//')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_core', 'clk_cfg', 'clk_net']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 900"; \
	  echo "report_json: 'report.json'"; \
	} > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && { eqcheck --config job.yaml > eqcheck.log 2>&1 \
	    || { grep Verdict eqcheck.log; exit 1; }; }
	@grep Verdict $(EQ_DIR)/eqcheck.log
	touch $@

# ----------------------------------------------------------------------------
# Testbench runs
# ----------------------------------------------------------------------------
# Each plusargs entry of design.json is one run, with the first clock's
# period added as sign-off does. A run passes when poppy exits 0 and its
# last line is BENCH PASS.
SIM_DIR    := $(BUILD)/sim
STAMP_sim   = $(RTL_FILES) $(MACRO_MODELS) $(BENCH_FILES) design.json \
	$(STAMPS)/poppy.version

sim: $(SIM_DIR)/passed

$(SIM_DIR)/passed: $(STAMPS)/sim.md5
	rm -rf $(SIM_DIR) && mkdir -p $(SIM_DIR)
	printf '%s\n' $(addprefix -I,$(BENCH_INC)) $(RTL_FILES) $(MACRO_MODELS) $(BENCH_FILES) > $(SIM_DIR)/files.f
	$(PYTHON) -c 'import json; d = json.load(open("design.json")); \
	    [print(run) for run in d["bench"]["plusargs"] or [""]]' > $(SIM_DIR)/runs.txt
	period=$$($(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])'); \
	failed=0; number=0; \
	while read -r args; do \
	    number=$$((number + 1)); log=$(SIM_DIR)/run$$number.log; \
	    status=0; poppy sim -f $(SIM_DIR)/files.f --top $(BENCH_TOP) --timescale 1ns/1ps \
	        --seed 1 $$args +period_ns=$$period > $$log 2>&1 || status=$$?; \
	    if [ $$status -eq 0 ] && [ "$$(grep -v '^\s*$$' $$log | tail -1)" = "BENCH PASS" ]; then \
	        echo "sim: PASS $$args"; \
	    else \
	        echo "sim: FAIL $$args (see $$log)"; failed=1; \
	    fi; \
	done < $(SIM_DIR)/runs.txt; \
	exit $$failed
	touch $@
