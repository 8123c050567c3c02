# ============================================================================
# Makefile
# Build, checks and sign-off of the abacot_smt tile
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR    ?= /tmp

TOP            := abacot_smt
BUILD          := build
ASAP7          := $(FLOW_HOME)/platforms/asap7
PYTHON         := python3
THREADS        := 4

# ----------------------------------------------------------------------------
# Design files
# ----------------------------------------------------------------------------
# design.json holds the RTL in compile order. A new module file, units'
# submodules included, is added there, never here.
json            = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))$(1)))')
RTL_FILES      := $(call json,["files"])
BENCH_TOP      := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES     = $(wildcard $(call json,["bench"]["files"]))
BENCH_INC      := $(call json,["bench"]["inc"])
BENCH_HEADERS  := $(sort $(wildcard $(addsuffix /*.svh,$(BENCH_INC))))
MACRO_MODELS   := $(shell $(PYTHON) -c 'import json; print(" ".join(m["model"] for m in json.load(open("design.json"))["macros"]))')
SDC_FILES      := constraints/$(TOP).sdc
SIGNOFF_CONFIG := signoff/$(TOP).toml

# ----------------------------------------------------------------------------
# Build products
# ----------------------------------------------------------------------------
STAMPS         := $(BUILD)/stamps
CELLS_DIR      := $(BUILD)/cells
CELLS          := $(CELLS_DIR)/withdrawn.txt
SYNTH_DIR      := $(BUILD)/synth
SYNTH_NETLIST  := $(SYNTH_DIR)/$(TOP).v
PLACE_DIR      := $(BUILD)/place
PLACED_DEF     := $(PLACE_DIR)/$(TOP)_placed.def
PLACED_NETLIST := $(PLACE_DIR)/$(TOP)_placed.v
FINAL_DIR      := $(BUILD)/final
FINAL_DEF      := $(FINAL_DIR)/$(TOP).def
FINAL_GDS      := $(FINAL_DIR)/$(TOP).gds
CHECK_DIR      := $(BUILD)/check
SIGNOFF_DIR    := $(BUILD)/signoff

.PHONY: all cells synth count check equiv sim signoff-ci early test signoff clean FORCE
all: synth

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp holds the md5 sums of a stage's inputs (STAMP_name) and is
# rewritten only when they change, so a stage reruns on content, not dates.
update_stamp = if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(STAMPS)/%.md5: $$(STAMP_$$*) FORCE
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@$(update_stamp)

# ----------------------------------------------------------------------------
# Reduced cell set
# ----------------------------------------------------------------------------
STAMP_cells := scripts/make_cells.tcl \
	$(sort $(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_*VT_*_nldm_2*.lib*)) \
	$(sort $(wildcard $(ASAP7)/lef/asap7sc7p5t_28_*_1x_220121a.lef))

$(CELLS): $(STAMPS)/cells.md5
	rm -rf $(CELLS_DIR) $(CELLS_DIR).new
	tclsh scripts/make_cells.tcl $(CELLS_DIR).new > $(BUILD)/cells.log
	mv $(CELLS_DIR).new $(CELLS_DIR)

cells: $(CELLS)

# ----------------------------------------------------------------------------
# Tool rules: synthesis, equivalence, simulation
# ----------------------------------------------------------------------------
include tools/tools.mk

synth: $(SYNTH_NETLIST)

count: $(SYNTH_NETLIST)
	@cat $(SYNTH_DIR)/counts.txt

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# tools/layout.mk builds PLACED_DEF, PLACED_NETLIST, FINAL_DEF and FINAL_GDS
# and may add its own checks to LAYOUT_CHECKS.
LAYOUT_CHECKS :=
CHECK_NETLISTS := $(SYNTH_NETLIST)
ifneq ($(wildcard tools/layout.mk),)
include tools/layout.mk
CHECK_NETLISTS += $(PLACED_NETLIST)
endif

# ----------------------------------------------------------------------------
# Withdrawn cells
# ----------------------------------------------------------------------------
# The second run must fail, and name the cells, on a netlist that holds
# withdrawn cells.
WITHDRAWN_CASE := tests/cases/withdrawn_cell.v

check: $(CELLS) $(CHECK_NETLISTS)
	@mkdir -p $(CHECK_DIR)
	tclsh scripts/check_cells.tcl $(CELLS) $(CHECK_NETLISTS)
	@status=0; tclsh scripts/check_cells.tcl $(CELLS) $(WITHDRAWN_CASE) \
	    > $(CHECK_DIR)/withdrawn_case.log || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q FAx1_ASAP7_75t_R $(CHECK_DIR)/withdrawn_case.log; then \
	    cat $(CHECK_DIR)/withdrawn_case.log; \
	    echo "check: $(WITHDRAWN_CASE) was not refused"; exit 1; \
	fi
	@echo "check: $(WITHDRAWN_CASE) refused as expected"

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The mutants take longest of the groups, and more cores shorten them.
SIGNOFF_JOBS := 8

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/$(TOP).ci

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(THREADS) --out $(SIGNOFF_DIR)/$(TOP).early

# The full run on the routed tile, then the project's own checks of the
# routed netlist. Both always run, and the target fails if either fails.
# SIGNOFF_FLAGS passes --record, which writes the run's figures to
# runs/signoff.csv, or --release, which applies the release bars. Each of
# the two reports to a folder of its own, because a run empties its folder
# first and a release follows the record run on the same build.
SIGNOFF_FLAGS ?=
SIGNOFF_KIND  := $(strip $(if $(filter --record,$(SIGNOFF_FLAGS)),record) \
                         $(if $(filter --release,$(SIGNOFF_FLAGS)),release))
SIGNOFF_OUT   := $(SIGNOFF_DIR)/$(TOP)$(addprefix .,$(SIGNOFF_KIND))

ifeq ($(words $(SIGNOFF_KIND)),2)
$(error SIGNOFF_FLAGS gives both --record and --release, which are separate runs)
endif

# make runs a recipe line that names $(MAKE) even under -n, and the sign-off
# run shares its line, so the own checks are called through OWN_FINAL.
OWN_FINAL = $(MAKE) --no-print-directory own-final

signoff: $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS) views release-1.1
	@status=0; signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=$$?; \
	$(OWN_FINAL) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Released tiles
# ----------------------------------------------------------------------------
# The next release keeps the floorplan of release 1.1, and the frozen check
# of sign-off compares the routed tile with release 1.1's routed DEF. Each
# released DEF is rebuilt from its commit by the make of that tree, with a
# build folder of its own. That make runs as plain make, without this
# make's variables and flags. Release 1.0's tree still takes the thread
# count of synthesis from the make line, and release 1.0 was built at 4.
# Release 1.1's tree takes its thread counts from its layout settings, and
# its final target needs no release 1.0 build.
RELEASE_1_0        := 5225231ac2bd736ddb4ddcda8f1c062e8096abfa
RELEASE_1_0_DIR    := $(BUILD)/release_1_0
RELEASE_1_0_SOURCE := $(RELEASE_1_0_DIR)/src
RELEASE_1_0_DEF    := $(RELEASE_1_0_DIR)/build/final/$(TOP).def

RELEASE_1_1        := 9610d5db8568a9d79800f789eb017f0357201724
RELEASE_1_1_DIR    := $(BUILD)/release_1_1
RELEASE_1_1_SOURCE := $(RELEASE_1_1_DIR)/src
RELEASE_1_1_DEF    := $(RELEASE_1_1_DIR)/build/final/$(TOP).def

# Source tree of release $(1) at commit $(2) in folder $(3)
define release_source
$(3)/src/Makefile:
	rm -rf $(3)/src $(3)/src.new
	mkdir -p $(3)/src.new $(3)/build
	git archive $(2) | tar -x -C $(3)/src.new
	ln -s ../build $(3)/src.new/build
	mv $(3)/src.new $(3)/src
endef
$(eval $(call release_source,1.0,$(RELEASE_1_0),$(RELEASE_1_0_DIR)))
$(eval $(call release_source,1.1,$(RELEASE_1_1),$(RELEASE_1_1_DIR)))

.PHONY: release-1.0 release-1.1
release-1.0: $(RELEASE_1_0_SOURCE)/Makefile
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -C $(RELEASE_1_0_SOURCE) final THREADS=4 \
	    > $(RELEASE_1_0_DIR)/make.log 2>&1 || { tail -20 $(RELEASE_1_0_DIR)/make.log; exit 1; }
	md5sum $(RELEASE_1_0_DEF)

# The stamps of a build are content sums, so a build folder made from the
# same sources can be given as RELEASE_1_1_FROM to start the tree's build.
# Its make then reruns only the stages whose inputs differ, and the log
# shows which did.
RELEASE_1_1_FROM ?=

release-1.1: $(RELEASE_1_1_SOURCE)/Makefile
ifneq ($(RELEASE_1_1_FROM),)
	@[ -f $(RELEASE_1_1_FROM)/stamps/synth.md5 ] || { echo "release-1.1: $(RELEASE_1_1_FROM) holds no build"; exit 1; }
	[ -f $(RELEASE_1_1_DIR)/build/stamps/synth.md5 ] || \
	    cp -a $(foreach part,cells cells.log stamps synth place final,$(RELEASE_1_1_FROM)/$(part)) $(RELEASE_1_1_DIR)/build/
endif
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -C $(RELEASE_1_1_SOURCE) final \
	    > $(RELEASE_1_1_DIR)/make.log 2>&1 || { tail -20 $(RELEASE_1_1_DIR)/make.log; exit 1; }
	md5sum $(RELEASE_1_1_DEF)

# Timing models of release 1.1, written by the views rules of its own tree
# from its routed database, as they were handed off
RELEASE_1_1_VIEWS  := $(RELEASE_1_1_DIR)/build/views
RELEASE_1_1_MODELS := $(foreach mode,_ _shift_,$(foreach corner,slow typical fast, \
                          $(RELEASE_1_1_VIEWS)/$(TOP)$(mode)$(corner).lib))

.PHONY: release-1.1-views
release-1.1-views: release-1.1
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -C $(RELEASE_1_1_SOURCE) $(RELEASE_1_1_MODELS:$(RELEASE_1_1_DIR)/%=%) \
	    > $(RELEASE_1_1_DIR)/views.log 2>&1 || { tail -20 $(RELEASE_1_1_DIR)/views.log; exit 1; }

# ----------------------------------------------------------------------------
# Hand-off of a routed build
# ----------------------------------------------------------------------------
# The views and their checks, the models against the routed tile and against
# release 1.1's, the arc table of the integration notes and the own checks
# of the routed tile, one after the other on the build as it stands.
.PHONY: handoff
handoff: release-1.1-views
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory views-against-tile
	$(MAKE) --no-print-directory model-arcs MODELS_BEFORE=$(RELEASE_1_1_VIEWS)
	$(MAKE) --no-print-directory own-final

# ----------------------------------------------------------------------------
# Metal-only trial
# ----------------------------------------------------------------------------
# The frozen check holds the trial's routed DEF to the base layers, pins and
# outline of the routed tile that it was made from. The trial is never
# released.
METAL_TRIAL_CONFIG := signoff/$(TOP)_metal_trial.toml

.PHONY: metal-trial-frozen
metal-trial-frozen: metal-trial $(FINAL_DEF)
	signoff run $(METAL_TRIAL_CONFIG) --only frozen -j $(THREADS) --out $(SIGNOFF_DIR)/$(TOP)_metal_trial

# ----------------------------------------------------------------------------
# Own checks of the routed tile
# ----------------------------------------------------------------------------
# Withdrawn cells (clock tree, hold and repair buffers included), the SLVT
# and gated-flop shares with the utilization, the scan shift through every
# chain, the idle power ratio on the routed netlist and its parasitics, and
# the readers' and sorter's clock pins in the idle run.
.PHONY: own-final check-final shares-final
own-final: check-final shares-final scan-shift-final
	$(MAKE) --no-print-directory idle-power POWER_STAGE=final
	$(MAKE) --no-print-directory gated-idle POWER_STAGE=final

# ----------------------------------------------------------------------------
# Routed delays for the scan shift
# ----------------------------------------------------------------------------
# One SDF a corner from the routed netlist and its SPEF, in shift mode. The
# log also gives each clock's latency range at that corner.
SCAN_SDF_DIR := $(SCAN_DIR)/sdf
SCAN_SPEF    := $(FINAL_DIR)/$(TOP).spef

STAMP_scan_sdf = tb/scan/routed_delays.tcl flow/abacot_smt.cfg $(SDC_FILES) $(FINAL_NETLIST) $(SCAN_SPEF) \
	$(STAMPS)/cells.md5 $(STAMPS)/openroad.version

$(SCAN_SDF_DIR)/SS.sdf $(SCAN_SDF_DIR)/FF.sdf: $(SCAN_SDF_DIR)/%.sdf: $(STAMPS)/scan_sdf.md5 $(CELLS)
	mkdir -p $(@D)
	SCAN_NETLIST=$(FINAL_NETLIST) SCAN_SPEF=$(SCAN_SPEF) SCAN_CORNER=$* SCAN_SDF=$@.new LAYOUT_CELLS=$(CELLS_DIR) \
	    openroad -no_init -exit tb/scan/routed_delays.tcl > $(SCAN_SDF_DIR)/$*.log 2>&1 \
	    || { tail -20 $(SCAN_SDF_DIR)/$*.log; exit 1; }
	@awk '/^Clock / { clock = $$2 } /^rise -> rise/ { rise = 1 } \
	    rise && /^ *[0-9.]+ +[0-9.]+ latency$$/ { print "routed_delays: $* " clock " latency " $$1 " to " $$2 " ps"; rise = 0 }' \
	    $(SCAN_SDF_DIR)/$*.log > $(SCAN_SDF_DIR)/$*.latency
	@[ $$(wc -l < $(SCAN_SDF_DIR)/$*.latency) -eq 3 ] \
	    || { echo "routed_delays: $(SCAN_SDF_DIR)/$*.log lacks the latency of a clock"; exit 1; }
	@cat $(SCAN_SDF_DIR)/$*.latency
	@grep '^routed_delays:' $(SCAN_SDF_DIR)/$*.log
	mv -f $@.new $@

check-final: $(CELLS) $(FINAL_NETLIST) $(FINAL_DEF)
	tclsh scripts/check_cells.tcl $(CELLS) $(FINAL_NETLIST) $(FINAL_DEF)

shares-final: $(FINAL_NETLIST) $(FINAL_DEF)
	$(MAKE) --no-print-directory shares SHARES_NETLIST=$(FINAL_NETLIST) SHARES_DEF=$(FINAL_DEF)

# ----------------------------------------------------------------------------
# Idle power
# ----------------------------------------------------------------------------
# Standard-cell power of the idle run may be at most 15% of the workload
# run's (abacot-smt specification, section 12), with activity on 95% of the
# pins as sign-off asks of its power check. Until the routed netlist and
# its SPEF exist the placed netlist is used, with parasitics estimated from
# placement. POWER_STAGE=final takes the routed netlist, its DEF and
# build/final/abacot_smt.spef, which the routing stages do not write yet.
# The bad case gives the workload's activity as the idle one, and the check
# must then fail.
IDLE_POWER_LIMIT_PCT := 15
POWER_ANNOTATED_PCT  := 95
POWER_STAGE          ?= place

ifeq ($(POWER_STAGE),final)
POWER_NETLIST := $(FINAL_NETLIST)
POWER_DEF     := $(FINAL_DEF)
POWER_SPEF    := $(FINAL_DIR)/$(TOP).spef
else
POWER_NETLIST := $(PLACED_NETLIST)
POWER_DEF     := $(PLACED_DEF)
POWER_SPEF    :=
endif

STAMP_power = scripts/activity_power.tcl flow/abacot_smt.cfg $(SDC_FILES) $(POWER_DEF) $(POWER_SPEF) \
	$(STAMPS)/cells.md5 $(STAMPS)/openroad.version

# Power of one activity: $(1) mode, $(2) SAIF
define activity_power
POWER_MODE=$(1) POWER_SAIF=$(2) POWER_SCOPE=$(subst .,/,$(POWER_SCOPE)) POWER_DEF=$(POWER_DEF) \
POWER_SPEF=$(POWER_SPEF) POWER_RESULT=$@ LAYOUT_CELLS=$(CELLS_DIR) \
    openroad -no_init -exit scripts/activity_power.tcl > $(basename $@).log 2>&1 \
    || { tail -20 $(basename $@).log; exit 1; }
@grep '^activity_power:' $(basename $@).log
endef

$(POWER_DIR)/%.power: $(POWER_DIR)/%.saif $(STAMPS)/power.md5 $(CELLS)
	$(call activity_power,$*,$<)

$(POWER_DIR)/bad_case.power: $(POWER_DIR)/workload.saif $(STAMPS)/power.md5 $(CELLS)
	$(call activity_power,idle,$<)

.PHONY: idle-power
idle-power: $(POWER_DIR)/passed

$(POWER_DIR)/passed: $(POWER_DIR)/idle.power $(POWER_DIR)/workload.power $(POWER_DIR)/bad_case.power \
		scripts/check_idle_power.py
	$(PYTHON) scripts/check_idle_power.py $(POWER_DIR)/idle.power $(POWER_DIR)/workload.power \
	    --limit-pct $(IDLE_POWER_LIMIT_PCT) --annotated-pct $(POWER_ANNOTATED_PCT) | tee $(POWER_DIR)/check.log
	@status=0; $(PYTHON) scripts/check_idle_power.py $(POWER_DIR)/bad_case.power $(POWER_DIR)/workload.power \
	    --limit-pct $(IDLE_POWER_LIMIT_PCT) --annotated-pct $(POWER_ANNOTATED_PCT) \
	    > $(POWER_DIR)/bad_case_check.log || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL idle ratio' $(POWER_DIR)/bad_case_check.log; then \
	    cat $(POWER_DIR)/bad_case_check.log; \
	    echo "idle-power: the workload activity given as the idle one was not refused"; exit 1; \
	fi
	@grep '^FAIL idle ratio' $(POWER_DIR)/bad_case_check.log | sed 's/^/idle-power: bad case: /'
	@echo "idle-power: the workload activity given as the idle one refused as expected"
	touch $@

# ----------------------------------------------------------------------------
# Readers and sorter stopped while idle
# ----------------------------------------------------------------------------
# No clock pin of a flop, latch, clock gate or macro of the readers and the
# sorter may toggle in the window of the idle run, and the descriptor
# queue's count must hold through it. An instance that has to run while
# idle is listed with its reason in GATED_ALLOW. The bad case moves a reader
# flop to the clock input of the reader's unit gate and reruns the idle
# window on that netlist, and the check must then name that flop alone.
GATED_UNITS := u_mreader_a u_mreader_b u_msort
GATED_QUEUE := u_regblk.u_queue.count
GATED_ALLOW := scripts/gated_idle_allow.txt
GATED_CASE  := tests/cases/gated_idle_free_clock.py
GATED_REG   := u_mreader_a.park_full
GATED_GATE  := u_rda_gate.u_icg
GATED_LIBS   = $(POWER_TT_LIBS) $(MACRO_LIBS)

STAMP_gated_case = $(GATED_CASE) $(POWER_NETLIST)

# Check of activity $(1) taken on netlist $(2)
gated_check = $(PYTHON) scripts/check_gated_idle.py $(1) --netlist $(2) $(addprefix --lib ,$(GATED_LIBS)) \
	--scope $(subst .,/,$(POWER_SCOPE)) $(addprefix --unit ,$(GATED_UNITS)) --static $(GATED_QUEUE) \
	--allow $(GATED_ALLOW)

$(GATED_DIR)/bad_case/netlist.v: $(STAMPS)/gated_case.md5
	@mkdir -p $(@D)
	$(PYTHON) $(GATED_CASE) $(POWER_NETLIST) $@.new '$(GATED_REG)' $(GATED_GATE) $(@D)/flop.txt
	mv -f $@.new $@

.PHONY: gated-idle
gated-idle: $(GATED_DIR)/passed

$(GATED_DIR)/passed: $(POWER_DIR)/idle.saif $(GATED_DIR)/bad_case/idle.saif $(CELLS) \
		scripts/check_gated_idle.py $(GATED_ALLOW)
	$(call gated_check,$(POWER_DIR)/idle.saif,$(POWER_NETLIST)) --report $(GATED_DIR)/registers.txt \
	    | tee $(GATED_DIR)/check.log
	@flop=$$(cat $(GATED_DIR)/bad_case/flop.txt) && [ -n "$$flop" ] || { echo 'gated-idle: no flop named for the bad case'; exit 1; }; \
	status=0; $(call gated_check,$(GATED_DIR)/bad_case/idle.saif,$(GATED_DIR)/bad_case/netlist.v) \
	    > $(GATED_DIR)/bad_case/check.log || status=$$?; \
	if [ $$status -ne 1 ] || [ "$$(grep -c '^FAIL ' $(GATED_DIR)/bad_case/check.log)" != 1 ] \
	    || ! grep -qF "FAIL $$flop " $(GATED_DIR)/bad_case/check.log; then \
	    cat $(GATED_DIR)/bad_case/check.log; \
	    echo "gated-idle: $$flop on the free clock was not refused alone"; exit 1; \
	fi; \
	grep '^FAIL ' $(GATED_DIR)/bad_case/check.log | sed 's/^/gated-idle: bad case: /'; \
	echo "gated-idle: $$flop on the free clock refused as expected"
	touch $@

# ----------------------------------------------------------------------------
# Idle power breakdown
# ----------------------------------------------------------------------------
# Tables of runs/idle_power.rst from the routed tile and both activities of
# a build (BREAKDOWN_FROM, this build by default), with two threads a run,
# so -j2 keeps to four. A table with an unparsed line must be refused.
BREAKDOWN_FROM   ?= $(BUILD)
BREAKDOWN_DIR    := $(BUILD)/breakdown
BREAKDOWN_TABLES := $(BREAKDOWN_DIR)/idle.tsv $(BREAKDOWN_DIR)/workload.tsv
BREAKDOWN_CASE   := tests/cases/power_table_bad.tsv
BREAKDOWN_RESULT := --idle-result $(BREAKDOWN_FROM)/power/idle.power \
                    --workload-result $(BREAKDOWN_FROM)/power/workload.power

$(BREAKDOWN_TABLES): $(BREAKDOWN_DIR)/%.tsv: scripts/power_cells.tcl $(BREAKDOWN_FROM)/power/%.saif \
		$(BREAKDOWN_FROM)/final/$(TOP).def $(BREAKDOWN_FROM)/final/$(TOP).spef
	mkdir -p $(@D)
	POWER_DEF=$(BREAKDOWN_FROM)/final/$(TOP).def POWER_SPEF=$(BREAKDOWN_FROM)/final/$(TOP).spef \
	POWER_SAIF=$(BREAKDOWN_FROM)/power/$*.saif POWER_SCOPE=$(subst .,/,$(POWER_SCOPE)) \
	POWER_TABLE=$@ LAYOUT_CELLS=$(BREAKDOWN_FROM)/cells \
	    openroad -no_init -exit scripts/power_cells.tcl > $(BREAKDOWN_DIR)/$*.log 2>&1 \
	    || { rm -f $@; tail -20 $(BREAKDOWN_DIR)/$*.log; exit 1; }
	@grep '^power_' $(BREAKDOWN_DIR)/$*.log | sed 's/^/$*: /'

.PHONY: power-breakdown
power-breakdown: $(BREAKDOWN_TABLES) scripts/power_breakdown.py
	$(PYTHON) scripts/power_breakdown.py $(BREAKDOWN_TABLES) $(BREAKDOWN_RESULT) > $(BREAKDOWN_DIR)/tables.rst
	@status=0; $(PYTHON) scripts/power_breakdown.py $(BREAKDOWN_CASE) $(BREAKDOWN_CASE) $(BREAKDOWN_RESULT) \
	    > $(BREAKDOWN_DIR)/bad_case.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q 'unparsed line' $(BREAKDOWN_DIR)/bad_case.log; then \
	    cat $(BREAKDOWN_DIR)/bad_case.log; echo "power-breakdown: $(BREAKDOWN_CASE) was not refused"; exit 1; \
	fi
	@sed 's/^/power-breakdown: bad case: /' $(BREAKDOWN_DIR)/bad_case.log
	@echo "power-breakdown: tables in $(BREAKDOWN_DIR)/tables.rst"

# ----------------------------------------------------------------------------
# Timing models against another release
# ----------------------------------------------------------------------------
# Arcs moved by more than 1 ps, and pins added or removed, from the models in
# MODELS_BEFORE to those in MODELS_AFTER. Both bad cases must be refused.
MODELS_BEFORE ?=
MODELS_AFTER  ?= $(BUILD)/views
MODELS_DIR    := $(BUILD)/compare_models
MODELS_CASES  := tests/cases/models_missing_pin.lib tests/cases/models_unparsed.lib

.PHONY: compare-models
compare-models:
	@[ -n "$(MODELS_BEFORE)" ] || { echo "compare-models: MODELS_BEFORE names no folder"; exit 1; }
	@mkdir -p $(MODELS_DIR)
	@$(foreach case,$(MODELS_CASES),status=0; $(PYTHON) scripts/compare_models.py $(case) $(case) \
	    > $(MODELS_DIR)/$(notdir $(case)).log 2>&1 || status=$$?; \
	if [ $$status -ne 2 ] || ! grep -q 'FAIL' $(MODELS_DIR)/$(notdir $(case)).log; then \
	    cat $(MODELS_DIR)/$(notdir $(case)).log; echo "compare-models: $(case) was not refused"; exit 1; \
	fi; grep FAIL $(MODELS_DIR)/$(notdir $(case)).log | sed 's/^/compare-models: bad case: /';)
	$(PYTHON) scripts/compare_models.py $(MODELS_BEFORE) $(MODELS_AFTER) --report $(MODELS_DIR)/report.txt

# ----------------------------------------------------------------------------
# Model arcs by interface
# ----------------------------------------------------------------------------
# The model tables of the integration notes, from the func models at SS and
# FF of MODELS_AFTER against MODELS_BEFORE, the comparison's counts and the
# port slacks of views-against-tile, named after the commit that ran it.
# The file is committed with the notes. The bad case holds a pin of no
# interface and must be refused.
MODEL_ARCS      := doc/model_arcs.rst

# The commit is marked as modified only where files that make the build
# differ from it, so that edits of the documents leave the table's name.
MODEL_ARCS_INPUTS := design.json Makefile rtl constraints flow scripts tools model
MODEL_ARCS_CASE := tests/cases/model_arcs_no_interface.lib

.PHONY: model-arcs
model-arcs: compare-models
	@status=0; $(PYTHON) scripts/model_arcs.py $(MODEL_ARCS_CASE) $(MODEL_ARCS_CASE) --out $(MODELS_DIR)/bad_case.rst \
	    --commit none --command none > $(MODELS_DIR)/model_arcs_case.log 2>&1 || status=$$?; \
	if [ $$status -ne 2 ] || ! grep -q 'FAIL pin debug_out' $(MODELS_DIR)/model_arcs_case.log; then \
	    cat $(MODELS_DIR)/model_arcs_case.log; echo "model-arcs: $(MODEL_ARCS_CASE) was not refused"; exit 1; \
	fi; sed 's/^/model-arcs: bad case: /' $(MODELS_DIR)/model_arcs_case.log
	$(PYTHON) scripts/model_arcs.py $(MODELS_BEFORE) $(MODELS_AFTER) --out $(MODEL_ARCS) \
	    --commit $$(git rev-parse --short=7 HEAD)$$(git diff --quiet HEAD -- $(MODEL_ARCS_INPUTS) || echo -modified) \
	    --command "make handoff" \
	    --moved $(MODELS_DIR)/report.txt --against-tile $(COMPARE_DIR) --runs $(COMPARE_RUNS)

# ----------------------------------------------------------------------------
# Unit testbenches
# ----------------------------------------------------------------------------
# Every bench runs once, with seed 1 where it takes a seed, and all run even
# after a failure. The target is kept out of test for CI time.
UNIT_DIR     := $(BUILD)/units
UNIT_BENCHES := fp32 ppgen salu msort mreader merge mwriter netif regblk

UNIT_fp32    := sh tb/unit/fp32/run.sh
UNIT_ppgen   := sh tb/unit/ppgen/run.sh
UNIT_salu    := sh tb/unit/salu/run.sh
UNIT_msort   := SEEDS=1 sh tb/unit/msort/run.sh
UNIT_mreader := $(MAKE) --no-print-directory -C tb/unit/mreader run SEEDS=1
UNIT_merge   := $(MAKE) --no-print-directory -C tb/unit/mreader merge
UNIT_mwriter := $(MAKE) --no-print-directory -C tb/unit/mwriter run SEEDS=1
UNIT_netif   := $(MAKE) --no-print-directory -C tb/unit/netif run SEEDS=1
UNIT_regblk  := $(MAKE) --no-print-directory -C tb/unit/regblk run RUNS=0:1

.PHONY: units
units:
	@mkdir -p $(UNIT_DIR) $(BUILD)/unit_rw
	@passed=0; failed=0; \
	$(foreach bench,$(UNIT_BENCHES),\
	if $(UNIT_$(bench)) > $(UNIT_DIR)/$(bench).log 2>&1; then \
	    echo "units: $(bench) pass"; passed=$$((passed + 1)); \
	else \
	    echo "units: $(bench) FAIL, see $(UNIT_DIR)/$(bench).log"; failed=$$((failed + 1)); \
	fi;) \
	echo "units: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Unit, reset and scan benches in both simulators
# ----------------------------------------------------------------------------
# make same-logs fails where a bench's two logs differ for a seed. It is kept
# out of test for CI time.
include tb/same_logs.mk

# ----------------------------------------------------------------------------
# Toggle coverage
# ----------------------------------------------------------------------------
# The build with coverage points and the twelve runs take under two minutes
# with four threads, so the target runs in CI.
include tb/coverage.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The checks run side by side in one make, so that no two makes share the
# stamps. The sign-off groups need nothing built and start beside synthesis.
TEST_JOBS := 4

test:
	$(MAKE) --no-print-directory -j $(TEST_JOBS) -O ci-checks

.PHONY: ci-checks
ci-checks: check signoff-ci equiv early reset-x toggles $(LAYOUT_CHECKS)

clean:
	rm -rf $(CELLS_DIR) $(SYNTH_DIR) $(CHECK_DIR) $(STAMPS) $(EQ_DIR) $(BUILD)/sim

# ----------------------------------------------------------------------------
# Port shapes of release 1.0
# ----------------------------------------------------------------------------
# flow/pins_release_1_0.tcl holds the signal pin shapes of release 1.0's
# routed DEF. The target writes it again from the release 1.0 build and fails
# if the committed file differs. It first sees the writer refuse a DEF whose
# pin is flipped and whose PINS count is wrong (tests/cases/pins_bad.def).
.PHONY: pins-release-1.0
pins-release-1.0: release-1.0
	@if $(PYTHON) scripts/pins_from_def.py tests/cases/pins_bad.def $(BUILD)/pins_bad.tcl; then \
	    echo "pins-release-1.0: tests/cases/pins_bad.def was not refused"; exit 1; fi
	$(PYTHON) scripts/pins_from_def.py $(RELEASE_1_0_DEF) $(BUILD)/pins_release_1_0.tcl
	cmp $(BUILD)/pins_release_1_0.tcl flow/pins_release_1_0.tcl
	@echo "pins-release-1.0: flow/pins_release_1_0.tcl equals release 1.0's pin shapes"
