# ============================================================================
# coverage.mk
# Toggle coverage of the tile's RTL over the bench runs
# ============================================================================

# ----------------------------------------------------------------------------
# Build with coverage points
# ----------------------------------------------------------------------------
# The bench is built as for the sign-off runs, with toggle and line points
# in the RTL alone (tb/toggles.vlt turns them off in the bench and models).
# Signals wider than 256 bits get no toggle points by default, so the width
# limit is raised above the widest signal of the tile.
TOGGLE_DIR      := $(BUILD)/toggles
TOGGLE_BENCH    := $(TOGGLE_DIR)/obj/bench
TOGGLE_SCOPE    := $(BENCH_TOP).dut
TOGGLE_BAR_PCT  := 85
TOGGLE_JOBS     := $(THREADS)
TOGGLE_CASES    := tests/cases/toggles_below_bar.dat tests/cases/toggles_no_toggle_section.dat
TOGGLE_FILES     = $(RTL_FILES) $(MACRO_MODELS) $(BENCH_FILES)

STAMP_toggles = $(TOGGLE_FILES) $(BENCH_HEADERS) tb/toggles.vlt tb/coverage.mk design.json

$(TOGGLE_BENCH): $(STAMPS)/toggles.md5
	rm -rf $(TOGGLE_DIR) && mkdir -p $(TOGGLE_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
	    --coverage-toggle --coverage-line --coverage-max-width 4096 \
	    --x-initial unique --x-assign unique -j $(THREADS) \
	    --top-module $(BENCH_TOP) --Mdir $(TOGGLE_DIR)/obj -o bench \
	    $(addprefix -I,$(BENCH_INC)) tb/toggles.vlt $(TOGGLE_FILES) > $(TOGGLE_DIR)/build.log 2>&1 \
	    || { grep -E '%Error' $(TOGGLE_DIR)/build.log | head -20; exit 1; }

# ----------------------------------------------------------------------------
# Runs and merge
# ----------------------------------------------------------------------------
# Each plusargs entry of design.json is one run from the project's root, with
# the first clock's period last, as sign-off runs them. Every run must end
# with BENCH PASS ahead of the simulator's closing report, because a failed
# run leaves its points short. A run that fails is taken only where its
# sign-off item stands in signoff/pending as a listed miss and it ran on to
# its end, so the error limit is raised to let it write its points.
$(TOGGLE_DIR)/merged.dat: $(TOGGLE_BENCH) signoff/pending
	rm -rf $(TOGGLE_DIR)/runs && mkdir -p $(TOGGLE_DIR)/runs
	$(PYTHON) -c 'import json; d = json.load(open("design.json")); \
	    [print(run) for run in d["bench"]["plusargs"]]' > $(TOGGLE_DIR)/runs.txt
	period=$$($(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])'); \
	start=$$(date +%s); \
	nl -ba -w1 -s' ' $(TOGGLE_DIR)/runs.txt | xargs -P $(TOGGLE_JOBS) -L 1 sh -c \
	    'number=$$0; log=$(TOGGLE_DIR)/runs/$$number.log; \
	     item="$(TOP):bench:run/$$(echo "$$*" | sed -e "s/^+//; s/ +/,/g")"; \
	     $(TOGGLE_BENCH) +verilator+seed+1 +verilator+error+limit+1000 "$$@" +period_ns='"$$period"' \
	         +verilator+coverage+file+$(TOGGLE_DIR)/runs/$$number.dat > $$log 2>&1; \
	     status=$$?; \
	     if [ $$status -eq 0 ] && [ "$$(grep -v -E "^(- |\s*$$)" $$log | tail -1)" = "BENCH PASS" ] \
	         && ! grep -q -E "BENCH FAIL|%Error" $$log; then \
	         echo "toggles: run $$number PASS $$*"; \
	     elif grep -q -F "$$item " signoff/pending && [ -s $(TOGGLE_DIR)/runs/$$number.dat ] \
	         && grep -q "BENCH FAIL" $$log; then \
	         echo "toggles: run $$number LISTED MISS $$* ($$item in signoff/pending)"; \
	     else \
	         echo "toggles: run $$number FAIL $$* (see $$log)"; touch $(TOGGLE_DIR)/runs/failed; \
	     fi'; \
	echo "toggles: runs took $$(( $$(date +%s) - start )) s, $(TOGGLE_JOBS) at a time"
	@[ ! -e $(TOGGLE_DIR)/runs/failed ] || { echo "toggles: a run failed"; exit 1; }
	@[ $$(ls $(TOGGLE_DIR)/runs/*.dat | wc -l) -eq $$(wc -l < $(TOGGLE_DIR)/runs.txt) ] \
	    || { echo "toggles: a run wrote no coverage file"; exit 1; }
	verilator_coverage --write $@ $(TOGGLE_DIR)/runs/*.dat

# ----------------------------------------------------------------------------
# Report and bar
# ----------------------------------------------------------------------------
# Both cases must be refused, with the script's exit code for each: 1 for a
# file whose share lies below the bar, 2 for one without toggle points.
TOGGLE_CASE_STATUS_toggles_below_bar         := 1
TOGGLE_CASE_STATUS_toggles_no_toggle_section := 2

.PHONY: toggles
toggles: $(TOGGLE_DIR)/merged.dat scripts/toggle_coverage.py $(TOGGLE_CASES)
	@$(foreach case,$(TOGGLE_CASES),\
	status=0; log=$(TOGGLE_DIR)/$(basename $(notdir $(case))).log; \
	$(PYTHON) scripts/toggle_coverage.py $(case) --scope $(TOGGLE_SCOPE) --bar-pct $(TOGGLE_BAR_PCT) \
	    > $$log 2>&1 || status=$$?; \
	if [ $$status -ne $(TOGGLE_CASE_STATUS_$(basename $(notdir $(case)))) ] || ! grep -q '^toggles: FAIL' $$log; then \
	    cat $$log; echo "toggles: $(case) was not refused (exit $$status)"; exit 1; \
	fi; \
	echo "toggles: $(case) refused as expected, $$(grep '^toggles: FAIL' $$log)";)
	$(PYTHON) scripts/toggle_coverage.py $(TOGGLE_DIR)/merged.dat --scope $(TOGGLE_SCOPE) \
	    --bar-pct $(TOGGLE_BAR_PCT) --uncovered $(TOGGLE_DIR)/uncovered.txt | tee $(TOGGLE_DIR)/report.txt
