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
# gatesyn runs at synth_threads of the layout settings, not at THREADS, and
# the count is kept in a stamp of its own so that only synthesis reruns when
# it changes.
SYNTH_THREADS := $(shell awk '$$1 == "set" && $$2 == "synth_threads" { print $$3 }' flow/abacot_smt.cfg)
ifeq ($(SYNTH_THREADS),)
$(error flow/abacot_smt.cfg sets no synth_threads)
endif

STAMP_synth = $(RTL_FILES) $(SDC_FILES) tools/synth.tcl \
	$(STAMPS)/cells.md5 $(STAMPS)/gatesyn.version $(STAMPS)/synth.threads

$(STAMPS)/synth.threads: FORCE
	@mkdir -p $(@D)
	@echo $(SYNTH_THREADS) > $@.new
	@$(update_stamp)

$(SYNTH_NETLIST): $(STAMPS)/synth.md5 $(CELLS)
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	md5sum $(RTL_FILES) > $(SYNTH_DIR)/rtl.md5
	SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC="$(SDC_FILES)" CELLS_DIR=$(CELLS_DIR) \
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) \
	    gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { grep -E "ERROR|Error" $(SYNTH_DIR)/synth.log | head -20; exit 1; }
	@grep -E "FLOW-040|synth:" $(SYNTH_DIR)/synth.log

# One unit alone, for its cell count, as in
#   make synth-unit SYNTH_UNIT=mreader SYNTH_UNIT_PARAMETER=READER=1
SYNTH_UNIT           ?= mreader
SYNTH_UNIT_PARAMETER ?=
SYNTH_UNIT_DIR       := $(BUILD)/synth_unit/$(SYNTH_UNIT)$(if $(SYNTH_UNIT_PARAMETER),_$(subst =,,$(SYNTH_UNIT_PARAMETER)))

.PHONY: synth-unit
synth-unit: $(CELLS)
	rm -rf $(SYNTH_UNIT_DIR) && mkdir -p $(SYNTH_UNIT_DIR)
	SYNTH_FILES="$(RTL_FILES)" UNIT_TOP=$(SYNTH_UNIT) UNIT_PARAMETER="$(SYNTH_UNIT_PARAMETER)" \
	UNIT_SDC=constraints/unit_core.sdc CELLS_DIR=$(CELLS_DIR) UNIT_DIR=$(SYNTH_UNIT_DIR) \
	    gatesyn tools/synth_unit.tcl > $(SYNTH_UNIT_DIR)/synth.log 2>&1 \
	    || { grep -E "ERROR|Error" $(SYNTH_UNIT_DIR)/synth.log | head -20; exit 1; }
	@cat $(SYNTH_UNIT_DIR)/counts.txt

# ----------------------------------------------------------------------------
# Equivalence of the netlists with the RTL
# ----------------------------------------------------------------------------
# The synthesized and the placed netlist are each proved in a folder of
# their own. eqcheck refuses paths through links (build may be one) and
# inputs in its own folder, so each job runs in the real folder with its
# inputs in in/. Scan outputs are taken off both sides, and scan_en is held
# at 0.
EQ_DIR      := $(BUILD)/equiv
EQ_LIBS      = $(sort $(wildcard $(CELLS_DIR)/asap7sc7p5t_*_SS_*.lib.gz))
MACRO_LIBS  := $(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64,$(ASAP7)/lib/NLDM/$(macro).lib)
EQ_CASE     := tests/cases/equiv_bad_gate.tcl

EQ_NETLIST_synth  := $(SYNTH_NETLIST)
EQ_NETLIST_placed := $(PLACED_NETLIST)

STAMP_equiv_synth  = $(RTL_FILES) $(SYNTH_NETLIST) tools/remove_port.tcl \
	$(STAMPS)/gatesyn.version $(STAMPS)/eqcheck.version
STAMP_equiv_placed = $(STAMP_equiv_synth) $(PLACED_NETLIST)

equiv: $(EQ_DIR)/synth/passed $(EQ_DIR)/placed/passed $(EQ_DIR)/bad_gate/refused \
	$(EQ_DIR)/undefined/refused

# The RTL leaves no value undefined, so the job runs with golden_x: free and
# the netlist must give the values of the RTL everywhere. The job stops
# before the proof when the findings name an x, z, undriven net, full_case
# or parallel_case, because under free such a value fails a netlist that is
# right, and under dont_care it lets any netlist pass there.

# Undefined values in the findings of folder $(1)
define eq_undefined
@status=0; grep -E '^(x|z|undriven|full_case|parallel_case) ' $(1)/in/findings.txt \
    > $(1)/undefined.txt || status=$$?; \
if [ $$status -eq 0 ]; then \
    sed 's/^/equiv: reference /' $(1)/undefined.txt; \
    echo "equiv: the RTL leaves values undefined (see $(1)/in/findings.txt)"; exit 1; \
elif [ $$status -ne 1 ]; then \
    echo "equiv: $(1)/in/findings.txt can't be read"; exit 1; \
fi
endef

# Job folder: $(1) folder, $(2) netlist
define eq_job
rm -rf $(1) && mkdir -p $(1)/in
gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQ_LIBS) $(MACRO_LIBS)) \
    --remove-port scan_out --findings $(1)/in/findings.txt \
    -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1
$(call eq_undefined,$(1))
tclsh tools/remove_port.tcl scan_out $(2) $(1)/in/net.v
cp -r $(SYNTH_DIR)/stages $(1)/in/stages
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
} > $(1)/job.yaml
endef

# A netlist built from older RTL than rtl/ now holds can't be proved, and
# the job then ends undecided only at its budget. Make rebuilds both
# netlists when the RTL changes, but a run that skips stages (make -o) or
# RTL edited during the run can leave them behind, so the sums that
# synthesis and layout read are checked first.
$(EQ_DIR)/synth/passed: $(STAMPS)/equiv_synth.md5
$(EQ_DIR)/placed/passed: $(STAMPS)/equiv_placed.md5
$(EQ_DIR)/%/passed: $(CELLS)
	@md5sum --quiet -c $(SYNTH_DIR)/rtl.md5 \
	    || { echo "equiv: $(SYNTH_NETLIST) was synthesized from other RTL; rerun synthesis"; exit 1; }
	@if [ $* = placed ]; then grep -F ' $(SYNTH_NETLIST)' $(STAMPS)/setup.md5 | md5sum --quiet -c - \
	    || { echo "equiv: $(PLACED_NETLIST) was placed from another netlist; rerun the layout"; exit 1; }; fi
	$(call eq_job,$(EQ_DIR)/$*,$(EQ_NETLIST_$*))
	cd $$(realpath $(EQ_DIR)/$*) && { eqcheck --config job.yaml > eqcheck.log 2>&1 \
	    || { grep Verdict eqcheck.log; exit 1; }; }
	@grep Verdict $(EQ_DIR)/$*/eqcheck.log
	touch $@

# The same job must report a difference, and exit 1, on a copy of the
# placed netlist with one gate changed. An undecided end (exit 2) fails. It
# takes longer than the proof and runs beside it under make -j.
$(EQ_DIR)/bad_gate/refused: $(STAMPS)/equiv_placed.md5 $(EQ_CASE) $(CELLS)
	mkdir -p $(EQ_DIR)
	tclsh $(EQ_CASE) $(PLACED_NETLIST) $(EQ_DIR)/bad_gate.v
	$(call eq_job,$(EQ_DIR)/bad_gate,$(EQ_DIR)/bad_gate.v)
	@status=0; (cd $$(realpath $(EQ_DIR)/bad_gate) && eqcheck --config job.yaml > eqcheck.log 2>&1) || status=$$?; \
	grep Verdict $(EQ_DIR)/bad_gate/eqcheck.log || true; \
	if [ $$status -ne 1 ]; then \
	    echo "equiv: the changed gate of $(EQ_CASE) was not reported (exit $$status)"; exit 1; \
	fi
	@grep "Found difference for" $(EQ_DIR)/bad_gate/eqcheck.log
	@echo "equiv: $(EQ_CASE) refused as expected"
	touch $@

# ----------------------------------------------------------------------------
# Testbench runs
# ----------------------------------------------------------------------------
# Each plusargs entry of design.json is one run, with the first clock's
# period added as sign-off does. A run passes when poppy exits 0 and its
# last line is BENCH PASS.
SIM_DIR    := $(BUILD)/sim
STAMP_sim   = $(RTL_FILES) $(MACRO_MODELS) $(BENCH_FILES) $(BENCH_HEADERS) design.json \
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

# ----------------------------------------------------------------------------
# Four-state reset test
# ----------------------------------------------------------------------------
# The tile starts from x with every input idle, and no control output may be
# x or z from eight clk_cfg cycles into reset until 800 clk_core cycles
# after release. The bad case swaps in a regblk_axil whose s_axil_bvalid has
# no reset, and the run must then fail and name that output.
RESET_DIR     := $(BUILD)/reset
RESET_BENCH   := tb/reset/abacot_reset_tb.sv
RESET_CASE    := tests/cases/reset_bad_regblk_axil.sv
RESET_SOURCES  = $(RTL_FILES) $(MACRO_MODELS) tb/cells/ICGx1_ASAP7_75t_L.sv $(RESET_BENCH)
STAMP_reset_x  = $(RESET_SOURCES) $(STAMPS)/poppy.version
STAMP_reset_x_case = $(STAMP_reset_x) $(RESET_CASE)

run_reset = poppy sim -f $(1)/files.f --top abacot_reset_tb --timescale 1ns/1ps --seed 1 > $(1)/run.log 2>&1

.PHONY: reset-x
reset-x: $(RESET_DIR)/passed $(RESET_DIR)/bad_case/refused

$(RESET_DIR)/passed: $(STAMPS)/reset_x.md5
	rm -rf $(RESET_DIR)/good && mkdir -p $(RESET_DIR)/good
	printf '%s\n' $(RESET_SOURCES) > $(RESET_DIR)/good/files.f
	@status=0; $(call run_reset,$(RESET_DIR)/good) || status=$$?; \
	grep '^abacot_reset_tb' $(RESET_DIR)/good/run.log | sed 's/^abacot_reset_tb/reset-x/'; \
	if [ $$status -ne 0 ] || [ "$$(grep -v '^\s*$$' $(RESET_DIR)/good/run.log | tail -1)" != "RESET PASS" ]; then \
	    grep -A1 -E '^(ERROR|FATAL)' $(RESET_DIR)/good/run.log | head -20; \
	    echo "reset-x: FAIL (exit $$status, see $(RESET_DIR)/good/run.log)"; exit 1; \
	fi
	@echo "reset-x: PASS"
	touch $@

$(RESET_DIR)/bad_case/refused: $(STAMPS)/reset_x_case.md5
	rm -rf $(RESET_DIR)/bad_case && mkdir -p $(RESET_DIR)/bad_case
	printf '%s\n' $(subst rtl/regblk_axil.sv,$(RESET_CASE),$(RESET_SOURCES)) > $(RESET_DIR)/bad_case/files.f
	@grep -qx $(RESET_CASE) $(RESET_DIR)/bad_case/files.f \
	    || { echo "reset-x: rtl/regblk_axil.sv is not in the design files"; exit 1; }
	@status=0; $(call run_reset,$(RESET_DIR)/bad_case) || status=$$?; \
	grep '^abacot_reset_tb' $(RESET_DIR)/bad_case/run.log | sed 's/^abacot_reset_tb/reset-x: bad case/'; \
	if [ $$status -ne 1 ] || ! grep -q '^abacot_reset_tb: s_axil_bvalid unknown' $(RESET_DIR)/bad_case/run.log; then \
	    echo "reset-x: $(RESET_CASE) was not refused (exit $$status)"; exit 1; \
	fi
	@echo "reset-x: $(RESET_CASE) refused as expected"
	touch $@

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# The gate netlist shifts a random stream through all chains at once in
# poppy, four-state, with scan_en at 1, the resets inactive, every clock
# port on one 100 MHz clock and every other input at 0. Each chain's stream
# must come out after exactly its length, with its polarity and no x, over
# its full length and 64 bits more. The kit has models of the RVT cells
# only, so scripts/threshold_models.py writes them under the LVT and SLVT
# names too.
#
# A run is named by its netlist and chain file (SCAN_NETLIST_name and
# SCAN_CHAINS_name), its stamp (STAMP_scan_name) and the stamp rule of
# $(SCAN_DIR)/name/passed, as for placed below. The bad case cuts one flop
# out of a chain of the placed netlist, and that chain alone must fail.
#
# The placed netlist has no clock trees, so it runs without delays
# (-nospecify). The routed netlist runs twice with the SDF of the routed
# database (SCAN_SDF_name), at the slow corner with its maximum delays and
# at the fast corner with its minimum ones. poppy only reports a timing
# check that fires and still exits 0, so the run fails on any violation in
# its count, and -tchk_xgen also lets the notifier set the flop to x.
SCAN_DIR        := $(CHECK_DIR)/scan
SCAN_BENCH      := tb/scan/scan_shift_tb.sv
SCAN_RANDOM     := tb/abacot_random_pkg.sv
SCAN_CASE       := tests/cases/scan_broken_chain.py
SCAN_CASE_CHAIN := 5
SCAN_MODEL_DIR  := $(ASAP7)/verilog/stdcell
SCAN_MODELS     := $(sort $(wildcard $(SCAN_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v)) $(SCAN_MODEL_DIR)/empty.v
SCAN_SETTING     = $(shell awk '$$1 == "set" && $$2 == "$(1)" {print $$3}' flow/abacot_smt.cfg)
SCAN_PORTS      := --top $(TOP) --count $(call SCAN_SETTING,scan_chains) \
	--enable $(call SCAN_SETTING,scan_enable) \
	--clocks $(shell $(PYTHON) -c 'import json; print(" ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))') \
	--high $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); \
	    print(" ".join(r["port"] for r in [d["reset"]] + d["more_resets"] if r["active"] == "low"))')

SCAN_SCOPE      := scan_shift_tb.tile.dut

SCAN_NETLIST_placed     = $(PLACED_NETLIST)
SCAN_CHAINS_placed      = $(SCAN_CHAINS)
SCAN_NETLIST_final_slow = $(FINAL_NETLIST)
SCAN_CHAINS_final_slow  = $(SCAN_CHAINS)
SCAN_SDF_final_slow     = max:$(SCAN_SDF_DIR)/SS.sdf
SCAN_NETLIST_final_fast = $(FINAL_NETLIST)
SCAN_CHAINS_final_fast  = $(SCAN_CHAINS)
SCAN_SDF_final_fast     = min:$(SCAN_SDF_DIR)/FF.sdf

scan_stamp = scripts/threshold_models.py scripts/scan_bench.py $(SCAN_BENCH) $(SCAN_RANDOM) $(MACRO_MODELS) \
	$(SCAN_MODELS) $(SCAN_NETLIST_$(1)) $(SCAN_CHAINS_$(1)) $(lastword $(subst :, ,$(SCAN_SDF_$(1)))) \
	$(STAMPS)/poppy.version
STAMP_scan_placed     = $(call scan_stamp,placed)
STAMP_scan_final_slow = $(call scan_stamp,final_slow)
STAMP_scan_final_fast = $(call scan_stamp,final_fast)

# Run folder $(1), netlist $(2), chain file $(3)
define scan_run
rm -rf $(1) && mkdir -p $(1)
$(PYTHON) scripts/threshold_models.py $(SCAN_MODEL_DIR) $(1)/cells.v
$(PYTHON) scripts/scan_bench.py $(3) $(2) $(1)/scan_setup.sv $(SCAN_PORTS)
printf '%s\n' $(1)/cells.v $(MACRO_MODELS) $(2) $(1)/scan_setup.sv $(SCAN_RANDOM) $(SCAN_BENCH) > $(1)/files.f
endef

# Run folder $(1), SDF as [min:|max:]file or empty
scan_delays = $(if $(2),-sdf $(firstword $(subst :, ,$(2))):$(SCAN_SCOPE)=$(lastword $(subst :, ,$(2))) \
	-tchk_xgen -tchk_report $(1)/violations.txt,-nospecify)

# Timing check violations of run folder $(1), or an empty answer where the
# count is missing
scan_violations = $$(sed -n 's/^\[tchk\] timing checks .*: \([0-9][0-9]*\) violation.*/\1/p' $(1)/run.log)

scan_sim = start=$$(date +%s); status=0; \
	poppy sim -f $(1)/files.f --top scan_shift_tb --timescale 1ns/1ps --seed 1 $(call scan_delays,$(1),$(2)) \
	    --threads $(THREADS) > $(1)/run.log 2>&1 || status=$$?; \
	echo "scan-shift: poppy ran $$(( $$(date +%s) - start )) s (exit $$status)"

.PHONY: scan-shift scan-shift-final
scan-shift: $(SCAN_DIR)/placed/passed $(SCAN_DIR)/broken/refused
scan-shift-final: $(SCAN_DIR)/final_slow/passed $(SCAN_DIR)/final_fast/passed

$(SCAN_DIR)/placed/passed: $(STAMPS)/scan_placed.md5
$(SCAN_DIR)/final_slow/passed: $(STAMPS)/scan_final_slow.md5
$(SCAN_DIR)/final_fast/passed: $(STAMPS)/scan_final_fast.md5
$(SCAN_DIR)/%/passed:
	$(call scan_run,$(SCAN_DIR)/$*,$(SCAN_NETLIST_$*),$(SCAN_CHAINS_$*))
	@$(call scan_sim,$(SCAN_DIR)/$*,$(SCAN_SDF_$*)); \
	grep -E '^(scan_shift_tb: |\[sdf\]|\[tchk\])' $(SCAN_DIR)/$*/run.log | cut -c1-240 \
	    | sed 's/^scan_shift_tb/scan-shift/'; \
	if [ $$status -ne 0 ] || [ "$$(grep -v -E '^\s*$$|^\[tchk\]' $(SCAN_DIR)/$*/run.log | tail -1)" != "SCAN PASS" ]; then \
	    grep -A1 -E '^(ERROR|FATAL)' $(SCAN_DIR)/$*/run.log | head -20; \
	    echo "scan-shift: FAIL on $(SCAN_NETLIST_$*) $(SCAN_SDF_$*) (see $(SCAN_DIR)/$*/run.log)"; exit 1; \
	fi; \
	if [ -n "$(SCAN_SDF_$*)" ] && [ "$(call scan_violations,$(SCAN_DIR)/$*)" != 0 ]; then \
	    head -6 $(SCAN_DIR)/$*/violations.txt; \
	    echo "scan-shift: FAIL on $(SCAN_SDF_$*), timing checks fired or were not counted (see $(SCAN_DIR)/$*/violations.txt)"; \
	    exit 1; \
	fi
	@echo "scan-shift: PASS on $(SCAN_NETLIST_$*) $(SCAN_SDF_$*)"
	touch $@

$(SCAN_DIR)/broken/refused: $(SCAN_DIR)/placed/passed $(SCAN_CASE)
	$(PYTHON) $(SCAN_CASE) $(SCAN_NETLIST_placed) $(SCAN_CHAINS_placed) $(SCAN_DIR)/broken.v $(SCAN_CASE_CHAIN)
	$(call scan_run,$(SCAN_DIR)/broken,$(SCAN_DIR)/broken.v,$(SCAN_CHAINS_placed))
	@$(call scan_sim,$(SCAN_DIR)/broken); \
	grep -E 'scan_shift_tb: (chain $(SCAN_CASE_CHAIN)[ :]|[0-9]+ of )' $(SCAN_DIR)/broken/run.log \
	    | sed 's/^.*scan_shift_tb/scan-shift: bad case/'; \
	if [ $$status -ne 1 ] || ! grep -q '^scan_shift_tb: 1 of [0-9]* chains fail' $(SCAN_DIR)/broken/run.log \
	    || ! grep -q '^ERROR: .*scan_shift_tb: chain $(SCAN_CASE_CHAIN) ' $(SCAN_DIR)/broken/run.log; then \
	    echo "scan-shift: $(SCAN_CASE) was not refused on chain $(SCAN_CASE_CHAIN) alone"; exit 1; \
	fi
	@echo "scan-shift: $(SCAN_CASE) refused as expected"
	touch $@

# ----------------------------------------------------------------------------
# Simulator side of same-logs
# ----------------------------------------------------------------------------
# One bench run in poppy: file list $(1), top $(2), options and plusargs $(3),
# log $(4). It stops at the same error count as the Verilator run.
same_logs_sim = poppy sim -f $(1) --top $(2) --timescale 1ns/1ps --seed 1 \
	--stop-after-errors $(SAME_ERROR_LIMIT) $(3) > $(4) 2>&1

same_logs_param  = -G$(1)=$(2)
SAME_NO_DELAYS  := -nospecify
SAME_ZERO_START := --x-initial 0

# poppy's reports reduced to the words that same-logs compares: each error,
# warning or note keeps its message, without file, line, time and scope, and
# compile warnings are dropped
SAME_SIM_CLEAN := sed -E -e '/^ +Time: [0-9]+ +Scope: /d' -e '/^[^ ]+:[0-9]+: (warning|note): /d' \
	-e 's/^ERROR: [^ ]+:[0-9]+: \[ProcAssertFail\] immediate assertion failed$$/error: assertion failed/' \
	-e 's/^(ERROR|FATAL|WARNING|INFO): [^ ]+:[0-9]+: /\L\1\E: /'

# ----------------------------------------------------------------------------
# Gate-level activity for power
# ----------------------------------------------------------------------------
# The idle and workload runs of the testbench run on POWER_NETLIST with
# zero-delay cell models written from the typical Liberty files, which
# replace the testbench's clock-gate model. Every register starts at 0
# (--x-initial 0), because from x the netlist's gates keep unknowns that the
# RTL resolves, and the bench then fails.
#
# Each mode runs twice. The whole run must end with BENCH PASS and print its
# window as FIGURE MODE_start_ns and MODE_end_ns. The second run writes SAIF
# of the tile from the window's start (--activity-from, in ps) and is cut at
# its end (-timeout), so it exits 1 and is judged by its log and its SAIF.
POWER_DIR          := $(BUILD)/power
POWER_SCOPE        := $(BENCH_TOP).dut
POWER_RUN_idle     := +test=idle +cfg_phase=1
POWER_RUN_workload := +test=workload
POWER_TT_LIBS       = $(sort $(wildcard $(CELLS_DIR)/asap7sc7p5t_*_TT_*.lib.gz))
POWER_MACROS       := $(shell $(PYTHON) -c 'import json; print(" ".join(m["name"] for m in json.load(open("design.json"))["macros"]))')
POWER_SIM_FILES     = $(addprefix -I,$(BENCH_INC)) $(filter %_pkg.sv,$(RTL_FILES)) $(POWER_NETLIST) \
                      $(POWER_DIR)/cells.sv $(MACRO_MODELS) $(filter-out tb/cells/%,$(BENCH_FILES))

STAMP_power_models = scripts/liberty_models.py $(POWER_NETLIST) design.json $(STAMPS)/cells.md5
STAMP_power_sim    = $(POWER_DIR)/cells.sv $(POWER_NETLIST) $(MACRO_MODELS) $(BENCH_FILES) $(BENCH_HEADERS) \
	$(filter %_pkg.sv,$(RTL_FILES)) design.json $(STAMPS)/poppy.version

$(POWER_DIR)/cells.sv: $(STAMPS)/power_models.md5 $(CELLS)
	@mkdir -p $(@D)
	$(PYTHON) scripts/liberty_models.py $@.new $(addprefix --lib ,$(POWER_TT_LIBS)) \
	    --netlist $(POWER_NETLIST) $(addprefix --skip ,$(POWER_MACROS))
	mv -f $@.new $@

# Kept after the power runs, which make would otherwise delete as intermediates
.SECONDARY: $(POWER_DIR)/idle.saif $(POWER_DIR)/workload.saif

$(POWER_DIR)/%.saif: $(STAMPS)/power_sim.md5
	@mkdir -p $(@D)
	rm -f $@ $@.new
	printf '%s\n' $(POWER_SIM_FILES) > $(POWER_DIR)/$*.f
	@period=$$($(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])'); \
	run="poppy sim -f $(POWER_DIR)/$*.f --top $(BENCH_TOP) --timescale 1ns/1ps --seed 1 --x-initial 0 \
	    $(POWER_RUN_$*) +period_ns=$$period"; \
	bench=$(POWER_DIR)/$*_bench.log; activity=$(POWER_DIR)/$*_activity.log; \
	start=$$(date +%s); status=0; $$run > $$bench 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] || [ "$$(grep -v '^\s*$$' $$bench | tail -1)" != "BENCH PASS" ]; then \
	    grep -E "BENCH FAIL|ERROR" $$bench | head -10; \
	    echo "power: the $* run failed on $(POWER_NETLIST) (exit $$status, see $$bench)"; exit 1; \
	fi; \
	from=$$(awk '$$1 == "FIGURE" && $$2 == "$*_start_ns" { printf "%d", $$3 * 1000 }' $$bench); \
	to=$$(awk '$$1 == "FIGURE" && $$2 == "$*_end_ns" { printf "%d", $$3 * 1000 }' $$bench); \
	if [ -z "$$from" ] || [ -z "$$to" ] || [ "$$to" -le "$$from" ]; then \
	    echo "power: no window in $$bench"; exit 1; \
	fi; \
	echo "power: $* passed on the netlist in $$(( $$(date +%s) - start )) s, window $$from to $$to ps"; \
	start=$$(date +%s); status=0; \
	$$run --activity $@.new --activity-scope $(POWER_SCOPE) --activity-from $$from -timeout $$to \
	    > $$activity 2>&1 || status=$$?; \
	duration=$$(grep -m1 -oE '^\(DURATION [0-9]+\)' $@.new 2>/dev/null | tr -dc 0-9); \
	if [ $$status -gt 1 ] || grep -qE "BENCH FAIL|ERROR" $$activity \
	    || ! grep -q "FIGURE $*_start_ns $$(awk '$$2 == "$*_start_ns" { print $$3 }' $$bench)" $$activity \
	    || [ -z "$$duration" ] || [ $$(( 100 * duration )) -lt $$(( 99 * (to - from) )) ]; then \
	    echo "power: the $* activity run did not cover its window (exit $$status, see $$activity)"; exit 1; \
	fi; \
	echo "power: $* activity over $$duration ps in $$(( $$(date +%s) - start )) s"
	mv -f $@.new $@

# ----------------------------------------------------------------------------
# Idle window of the gated-idle bad case
# ----------------------------------------------------------------------------
# The idle activity run again on the bad case's netlist, with the window and
# the cell models of the idle power run. It is cut at the window's end as
# above.
GATED_DIR := $(BUILD)/gated_idle

$(GATED_DIR)/bad_case/idle.saif: $(GATED_DIR)/bad_case/netlist.v $(POWER_DIR)/idle.saif
	rm -f $@ $@.new
	printf '%s\n' $(subst $(POWER_NETLIST),$<,$(POWER_SIM_FILES)) > $(@D)/idle.f
	@grep -qx $< $(@D)/idle.f || { echo "gated-idle: $(POWER_NETLIST) is not among the power run's files"; exit 1; }
	@bench=$(POWER_DIR)/idle_bench.log; activity=$(@D)/activity.log; \
	period=$$($(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])'); \
	from=$$(awk '$$1 == "FIGURE" && $$2 == "idle_start_ns" { printf "%d", $$3 * 1000 }' $$bench); \
	to=$$(awk '$$1 == "FIGURE" && $$2 == "idle_end_ns" { printf "%d", $$3 * 1000 }' $$bench); \
	if [ -z "$$from" ] || [ -z "$$to" ] || [ "$$to" -le "$$from" ]; then \
	    echo "gated-idle: no window in $$bench"; exit 1; \
	fi; \
	start=$$(date +%s); status=0; \
	poppy sim -f $(@D)/idle.f --top $(BENCH_TOP) --timescale 1ns/1ps --seed 1 --x-initial 0 \
	    $(POWER_RUN_idle) +period_ns=$$period --activity $@.new --activity-scope $(POWER_SCOPE) \
	    --activity-from $$from -timeout $$to > $$activity 2>&1 || status=$$?; \
	duration=$$(grep -m1 -oE '^\(DURATION [0-9]+\)' $@.new 2>/dev/null | tr -dc 0-9); \
	if [ $$status -gt 1 ] || grep -qE "BENCH FAIL|ERROR" $$activity \
	    || ! grep -q "FIGURE idle_start_ns" $$activity \
	    || [ -z "$$duration" ] || [ $$(( 100 * duration )) -lt $$(( 99 * (to - from) )) ]; then \
	    echo "gated-idle: the bad case's activity run did not cover its window (exit $$status, see $$activity)"; \
	    exit 1; \
	fi; \
	echo "gated-idle: bad case activity over $$duration ps in $$(( $$(date +%s) - start )) s"
	mv -f $@.new $@

# The findings check must stop the job on RTL that reads past the end of a
# twelve-entry array through a four-bit index.
EQ_UNDEFINED_CASE := tests/cases/equiv_undefined_read.sv

$(EQ_DIR)/undefined/refused: $(EQ_UNDEFINED_CASE) $(STAMPS)/gatesyn.version
	rm -rf $(EQ_DIR)/undefined && mkdir -p $(EQ_DIR)/undefined/in
	gatesyn ref --top undefined_read --findings $(EQ_DIR)/undefined/in/findings.txt \
	    -o $(EQ_DIR)/undefined/in/ref.v $(EQ_UNDEFINED_CASE) > $(EQ_DIR)/undefined/ref.log 2>&1
	@status=0; $(MAKE) --no-print-directory \
	    eq-undefined-case > $(EQ_DIR)/undefined/check.log 2>&1 || status=$$?; \
	cat $(EQ_DIR)/undefined/check.log | grep '^equiv:' || true; \
	if [ $$status -eq 0 ] || ! grep -q 'leaves values undefined' $(EQ_DIR)/undefined/check.log; then \
	    echo "equiv: $(EQ_UNDEFINED_CASE) was not refused"; exit 1; \
	fi
	@echo "equiv: $(EQ_UNDEFINED_CASE) refused as expected"
	touch $@

.PHONY: eq-undefined-case
eq-undefined-case:
	$(call eq_undefined,$(EQ_DIR)/undefined)
