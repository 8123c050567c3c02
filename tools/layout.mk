# ============================================================================
# layout.mk
# Layout stages through placement, run by laypnr and openroad
# ============================================================================

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# Each stage reads the previous stage's database and writes its own. A
# stage reruns when the content of its scripts, settings or input database
# changes. laypnr runs the stages; openroad reads the DEF for the drop
# analysis and the picture, since it cannot read laypnr's databases.
LAYOUT_CFG    := flow/abacot_smt.cfg
LAYOUT_COMMON := flow/common.tcl flow/constrain.tcl $(LAYOUT_CFG)
LAYOUT_ENV     = LAYOUT_DIR=$(PLACE_DIR) LAYOUT_CELLS=$(CELLS_DIR) \
                 LAYOUT_SDC="$(SDC_FILES)" LAYOUT_NETLIST=$(SYNTH_NETLIST)
PLACED_DB     := $(PLACE_DIR)/8_place.odb
SCAN_CHAINS   := $(PLACE_DIR)/$(TOP)_scan_chains.txt
PLACED_PNG    := $(PLACE_DIR)/$(TOP)_placed.png
IR_PASSED     := $(PLACE_DIR)/reports/9_ir.passed

# The stages read their thread count from the layout settings. The views
# and the delivered SDC, which are handed off, take the same count here, so
# that the make line's THREADS sets only the cores of checks and reports.
LAYOUT_THREADS := $(shell awk '$$1 == "set" && $$2 == "threads" { print $$3 }' $(LAYOUT_CFG))
ifeq ($(LAYOUT_THREADS),)
$(error $(LAYOUT_CFG) sets no threads)
endif

STAMP_setup        = flow/setup.tcl $(LAYOUT_COMMON) $(SYNTH_NETLIST) $(SDC_FILES) \
                     $(STAMPS)/cells.md5 $(STAMPS)/laypnr.version
STAMP_floorplan    = flow/floorplan.tcl flow/spares.tcl flow/spare_sites.tcl $(LAYOUT_COMMON) $(PLACE_DIR)/1_setup.odb
STAMP_pins         = flow/pins.tcl flow/pins_release_1_0.tcl $(LAYOUT_COMMON) $(PLACE_DIR)/2_floorplan.odb
STAMP_pdn          = flow/pdn.tcl $(LAYOUT_COMMON) $(PLACE_DIR)/3_pins.odb
STAMP_scan_swap    = flow/scan_swap.tcl $(LAYOUT_COMMON) $(PLACE_DIR)/4_pdn.odb
STAMP_global_place = flow/global_place.tcl flow/spare_flops.tcl flow/spare_sites.tcl $(LAYOUT_COMMON) \
                     $(PLACE_DIR)/5_scan_swap.odb
STAMP_scan_stitch  = flow/scan_stitch.tcl $(LAYOUT_COMMON) $(PLACE_DIR)/6_global_place.odb
STAMP_place        = flow/place.tcl flow/reports.tcl $(LAYOUT_COMMON) $(PLACE_DIR)/7_scan_stitch.odb
STAMP_ir           = flow/ir.tcl $(LAYOUT_CFG) $(PLACED_DEF) $(STAMPS)/openroad.version
STAMP_picture      = flow/picture.tcl $(LAYOUT_CFG) $(PLACED_DEF) $(STAMPS)/openroad.version

# A stage's log stays beside its database, and its last lines are shown
# when it fails. The drop analysis marks its pass in a file of its own, so
# that its report outlives a failure.
run_laypnr = mkdir -p $(PLACE_DIR) && $(LAYOUT_ENV) laypnr -exit flow/$(1).tcl \
	> $(PLACE_DIR)/$(1).log 2>&1 || { tail -20 $(PLACE_DIR)/$(1).log; exit 1; }
run_openroad = mkdir -p $(PLACE_DIR) && $(LAYOUT_ENV) QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit flow/$(1).tcl \
	> $(PLACE_DIR)/$(1).log 2>&1 || { tail -20 $(PLACE_DIR)/$(1).log; exit 1; }

$(STAMPS)/openroad.version: FORCE
	@mkdir -p $(@D)
	@openroad -version > $@.new 2>&1
	@$(update_stamp)

$(PLACE_DIR)/1_setup.odb: $(STAMPS)/setup.md5 $(CELLS) $(SYNTH_NETLIST)
	$(call run_laypnr,setup)

$(PLACE_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.md5
	$(call run_laypnr,floorplan)

$(PLACE_DIR)/3_pins.odb: $(STAMPS)/pins.md5
	$(call run_laypnr,pins)

$(PLACE_DIR)/4_pdn.odb: $(STAMPS)/pdn.md5
	$(call run_laypnr,pdn)

$(PLACE_DIR)/5_scan_swap.odb: $(STAMPS)/scan_swap.md5
	$(call run_laypnr,scan_swap)

$(PLACE_DIR)/6_global_place.odb: $(STAMPS)/global_place.md5
	$(call run_laypnr,global_place)

$(PLACE_DIR)/7_scan_stitch.odb $(SCAN_CHAINS) &: $(STAMPS)/scan_stitch.md5
	$(call run_laypnr,scan_stitch)

$(PLACED_DB) $(PLACED_DEF) $(PLACED_NETLIST) &: $(STAMPS)/place.md5
	$(call run_laypnr,place)

$(IR_PASSED): $(STAMPS)/ir.md5
	$(call run_openroad,ir)

$(PLACED_PNG): $(STAMPS)/picture.md5
	$(call run_openroad,picture)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: floorplan place ir picture check-floorplan
floorplan: $(PLACE_DIR)/4_pdn.odb
place: $(PLACED_DEF) $(PLACED_NETLIST)
ir: $(IR_PASSED)
picture: $(PLACED_PNG)

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------
# The check must pass on the placed design and fail, naming the broken
# rules, on the bad floorplan of the test case.
FLOORPLAN_CASE := tests/cases/floorplan_bad.def
FLOORPLAN_CASE_RULES := utilization halo pin_edge orientation scan_chains

check-floorplan: $(PLACED_DEF) $(CELLS)
	@mkdir -p $(CHECK_DIR)
	CHECK_DEF=$(PLACED_DEF) LAYOUT_CELLS=$(CELLS_DIR) \
	    openroad -no_init -exit scripts/check_floorplan.tcl | tee $(CHECK_DIR)/floorplan.log
	@status=0; CHECK_DEF=$(FLOORPLAN_CASE) LAYOUT_CELLS=$(CELLS_DIR) \
	    openroad -no_init -exit scripts/check_floorplan.tcl \
	    > $(CHECK_DIR)/floorplan_case.log 2>&1 || status=$$?; \
	missing=""; \
	for rule in $(FLOORPLAN_CASE_RULES); do \
	    grep -q "^FAIL $$rule" $(CHECK_DIR)/floorplan_case.log || missing="$$missing $$rule"; \
	done; \
	if [ $$status -eq 0 ] || [ -n "$$missing" ]; then \
	    cat $(CHECK_DIR)/floorplan_case.log; \
	    echo "check-floorplan: $(FLOORPLAN_CASE) was not refused for:$$missing"; exit 1; \
	fi
	@echo "check-floorplan: $(FLOORPLAN_CASE) refused as expected"

LAYOUT_CHECKS += check-floorplan

# ----------------------------------------------------------------------------
# Clock trees, routing and the final database
# ----------------------------------------------------------------------------
# The stages after placement time both corners. The final DEF and netlist go
# to FINAL_DIR, and the GDS is merged from the DEF by KLayout.
ROUTE_COMMON   := flow/corners.tcl flow/constrain.tcl flow/reports.tcl $(LAYOUT_CFG)
FINAL_NETLIST  := $(FINAL_DIR)/$(TOP).v
FINAL_LYT      := $(FINAL_DIR)/$(TOP).lyt
FINAL_PNG      := $(FINAL_DIR)/$(TOP).png
LAYOUT_HOOKS   := tools/hooks

STAMP_cts          = flow/cts.tcl $(ROUTE_COMMON) $(wildcard $(LAYOUT_HOOKS)/cts.tcl) $(PLACED_DB)
STAMP_global_route = flow/global_route.tcl $(ROUTE_COMMON) $(PLACE_DIR)/10_cts.odb
STAMP_detail_route = flow/detail_route.tcl $(ROUTE_COMMON) $(PLACE_DIR)/11_global_route.odb
STAMP_eco          = flow/eco.tcl $(ROUTE_COMMON) $(PLACE_DIR)/12_route.odb
STAMP_finish       = flow/finish.tcl $(ROUTE_COMMON) $(PLACE_DIR)/13_eco.odb
STAMP_gds          = $(FINAL_DEF) $(STAMPS)/klayout.version
STAMP_final_picture = flow/picture.tcl $(LAYOUT_CFG) $(FINAL_DEF) $(STAMPS)/openroad.version

run_route = mkdir -p $(PLACE_DIR) && $(LAYOUT_ENV) LAYOUT_HOOKS=$(LAYOUT_HOOKS) FINAL_DIR=$(FINAL_DIR) \
	laypnr -exit flow/$(1).tcl > $(PLACE_DIR)/$(1).log 2>&1 || { tail -20 $(PLACE_DIR)/$(1).log; exit 1; }

$(STAMPS)/klayout.version: FORCE
	@mkdir -p $(@D)
	@klayout -v > $@.new 2>&1
	@$(update_stamp)

$(PLACE_DIR)/10_cts.odb: $(STAMPS)/cts.md5
	$(call run_route,cts)

$(PLACE_DIR)/11_global_route.odb: $(STAMPS)/global_route.md5
	$(call run_route,global_route)

$(PLACE_DIR)/12_route.odb: $(STAMPS)/detail_route.md5
	$(call run_route,detail_route)

$(PLACE_DIR)/13_eco.odb: $(STAMPS)/eco.md5
	$(call run_route,eco)

$(FINAL_DEF) $(FINAL_NETLIST) &: $(STAMPS)/finish.md5
	$(call run_route,finish)

# The fakeregfile macros have no layout, so their cells stay empty in the
# GDS. The technology file lists the LEFs relative to the DEF's folder.
$(FINAL_GDS): $(STAMPS)/gds.md5
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(ASAP7)/KLayout/asap7.lyt --output $(FINAL_LYT) \
	    --lef-files $(abspath $(ASAP7)/lef/asap7_tech_1x_201209.lef) \
	        $(abspath $(wildcard $(CELLS_DIR)/asap7sc7p5t_28_*_1x_*.lef)) \
	        $(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64,$(abspath $(ASAP7)/lef/$(macro).lef)) \
	    --reference-dir $(abspath $(FINAL_DIR)) > $(FINAL_DIR)/gds.log 2>&1
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(FINAL_DEF) \
	    -rd in_files="$(sort $(wildcard $(ASAP7)/gds/asap7sc7p5t_28_*_220121a.gds))" \
	    -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FINAL_LYT) -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py >> $(FINAL_DIR)/gds.log 2>&1 \
	    || { tail -20 $(FINAL_DIR)/gds.log; exit 1; }

$(FINAL_PNG): $(STAMPS)/final_picture.md5
	mkdir -p $(FINAL_DIR) && PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$@ LAYOUT_CELLS=$(CELLS_DIR) \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(FINAL_DIR)/picture.log 2>&1 \
	    || { tail -20 $(FINAL_DIR)/picture.log; exit 1; }

# ----------------------------------------------------------------------------
# Slack judgement of the ECO stage
# ----------------------------------------------------------------------------
# The ECO stage fails where any group that sign-off judges misses its
# target. On the routed database, the bad case tightens the reset ports'
# bound, and the judgement must then fail in "path delay" and nowhere else.
SLACK_CASE := tests/cases/slack_tight_reset_bound.sdc
SLACK_CASE_DIR := $(CHECK_DIR)/slack_case

$(SLACK_CASE_DIR)/refused: $(PLACE_DIR)/13_eco.odb $(SLACK_CASE) flow/slack_case.tcl $(ROUTE_COMMON) $(SDC_FILES)
	mkdir -p $(@D)
	@status=0; $(LAYOUT_ENV) SLACK_CASE=$(SLACK_CASE) laypnr -exit flow/slack_case.tcl \
	    > $(@D)/run.log 2>&1 || status=$$?; \
	grep '^slack_case: FAIL' $(@D)/run.log | sed 's/^slack_case:/check-slack-case: bad case:/'; \
	if [ $$status -eq 0 ] || ! grep -q '^slack_case: FAIL .* path delay: ' $(@D)/run.log \
	    || grep '^slack_case: FAIL' $(@D)/run.log | grep -qv ' path delay: '; then \
	    echo "check-slack-case: $(SLACK_CASE) was not refused in path delay alone (exit $$status)"; exit 1; \
	fi
	@echo "check-slack-case: $(SLACK_CASE) refused as expected"
	touch $@

.PHONY: check-slack-case
check-slack-case: $(SLACK_CASE_DIR)/refused

# ----------------------------------------------------------------------------
# Metal-only trial
# ----------------------------------------------------------------------------
# A logic change mapped onto spare gates of the routed database by routing
# alone, written to a folder of its own. The routed database stays as it is.
METAL_TRIAL_DIR := $(BUILD)/metal_trial
METAL_TRIAL_DEF := $(METAL_TRIAL_DIR)/$(TOP).def

$(METAL_TRIAL_DEF): flow/eco_metal.tcl $(ROUTE_COMMON) $(SDC_FILES) $(PLACE_DIR)/13_eco.odb $(CELLS)
	mkdir -p $(METAL_TRIAL_DIR) && LAYOUT_DIR=$(METAL_TRIAL_DIR) LAYOUT_CELLS=$(CELLS_DIR) LAYOUT_SDC="$(SDC_FILES)" \
	    TRIAL_START=$(PLACE_DIR)/13_eco.odb TRIAL_DIR=$(METAL_TRIAL_DIR) \
	    laypnr -exit flow/eco_metal.tcl > $(METAL_TRIAL_DIR)/eco_metal.log 2>&1 \
	    || { tail -20 $(METAL_TRIAL_DIR)/eco_metal.log; exit 1; }

.PHONY: metal-trial
metal-trial: $(METAL_TRIAL_DEF)

.PHONY: cts global-route route eco final gds
cts: $(PLACE_DIR)/10_cts.odb
global-route: $(PLACE_DIR)/11_global_route.odb
route: $(PLACE_DIR)/12_route.odb
eco: $(PLACE_DIR)/13_eco.odb
final: $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_GDS) $(FINAL_PNG)
gds: $(FINAL_GDS)

# ----------------------------------------------------------------------------
# SLVT share, gated flops and utilization
# ----------------------------------------------------------------------------
# The check must pass on the placed netlist and DEF and fail, naming both
# rules, on the hand-written bad case. Another layout is checked with
# SHARES_NETLIST and SHARES_DEF set on the command line, such as the routed
# FINAL_NETLIST and FINAL_DEF, or by a rule of its own that calls
# shares_check with them. Each log is named after its netlist.
SHARES_NETLIST      = $(PLACED_NETLIST)
SHARES_DEF          = $(PLACED_DEF)
SHARES_DIR         := $(CHECK_DIR)/shares
SHARES_CASE_NETLIST := tests/cases/shares_bad.v
SHARES_CASE_DEF     := tests/cases/shares_bad.def
SHARES_CASE_RULES   := slvt_share gated_flops
SHARES_MACROS       := $(shell $(PYTHON) -c 'import json; print(" ".join(m["name"] for m in json.load(open("design.json"))["macros"]))')
SHARES_CLOCKS       := $(shell $(PYTHON) -c 'import json; print(" ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))')
shares_check = $(PYTHON) scripts/check_shares.py --netlist $(1) --def $(2) --top $(TOP) \
	--lef $(sort $(wildcard $(CELLS_DIR)/asap7sc7p5t_28_*_1x_*.lef)) $(foreach macro,$(SHARES_MACROS),$(ASAP7)/lef/$(macro).lef) \
	--liberty $(sort $(wildcard $(CELLS_DIR)/asap7sc7p5t_*_SS_*.lib.gz)) --clocks $(SHARES_CLOCKS)

.PHONY: shares
shares: $(SHARES_NETLIST) $(SHARES_DEF) $(CELLS) $(SHARES_CASE_NETLIST) $(SHARES_CASE_DEF) scripts/check_shares.py
	@mkdir -p $(SHARES_DIR)
	@echo "shares: $(SHARES_NETLIST) and $(SHARES_DEF)"
	@$(call shares_check,$(SHARES_NETLIST),$(SHARES_DEF)) | tee $(SHARES_DIR)/$(notdir $(basename $(SHARES_NETLIST))).log
	@status=0; $(call shares_check,$(SHARES_CASE_NETLIST),$(SHARES_CASE_DEF)) > $(SHARES_DIR)/bad_case.log 2>&1 || status=$$?; \
	missing=""; \
	for rule in $(SHARES_CASE_RULES); do \
	    grep -q "^FAIL $$rule" $(SHARES_DIR)/bad_case.log || missing="$$missing $$rule"; \
	done; \
	if [ $$status -ne 1 ] || [ -n "$$missing" ]; then \
	    cat $(SHARES_DIR)/bad_case.log; \
	    echo "shares: $(SHARES_CASE_NETLIST) was not refused for:$$missing (exit $$status)"; exit 1; \
	fi; \
	grep -E "^FAIL" $(SHARES_DIR)/bad_case.log | sed 's/^/shares: bad case: /'
	@echo "shares: $(SHARES_CASE_NETLIST) refused as expected"

LAYOUT_CHECKS += scan-shift shares

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Each timing model is written by a laypnr run of its own, one mode and one
# corner, and the typical func run also writes the abstract. The views are
# read from the final database and the final SPEF.
VIEWS_DIR       := $(BUILD)/views
VIEW_CORNERS    := slow typical fast
VIEW_MODES      := func shift
VIEW_FUNC_LIBS  := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
VIEW_SHIFT_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_shift_$(corner).lib)
VIEW_SDCS       := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc)
VIEW_LEF        := $(VIEWS_DIR)/$(TOP).lef
FINAL_SPEF      := $(FINAL_DIR)/$(TOP).spef
STAMP_views      = flow/views.tcl scripts/derate_model.py scripts/port_wires.py $(LAYOUT_CFG) $(SDC_FILES) $(PLACE_DIR)/13_eco.odb \
                   $(FINAL_SPEF)

# The final SPEF is written beside the final DEF
$(FINAL_SPEF): $(FINAL_DEF)

# Run of mode $(1) at corner $(2)
run_views = mkdir -p $(VIEWS_DIR) && $(LAYOUT_ENV) FINAL_DIR=$(FINAL_DIR) VIEWS_DIR=$(VIEWS_DIR) \
	VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_THREADS=$(LAYOUT_THREADS) laypnr -exit flow/views.tcl \
	> $(VIEWS_DIR)/$(1)_$(2).log 2>&1 || { tail -20 $(VIEWS_DIR)/$(1)_$(2).log; exit 1; }

$(VIEW_FUNC_LIBS): $(VIEWS_DIR)/$(TOP)_%.lib: $(STAMPS)/views.md5 $(CELLS)
	$(call run_views,func,$*)

$(VIEW_SHIFT_LIBS): $(VIEWS_DIR)/$(TOP)_shift_%.lib: $(STAMPS)/views.md5 $(CELLS)
	$(call run_views,shift,$*)

$(VIEW_LEF): $(VIEWS_DIR)/$(TOP)_typical.lib

# ----------------------------------------------------------------------------
# Delivered constraints
# ----------------------------------------------------------------------------
# sta reads the project SDC of one mode on the routed netlist and its SPEF
# at all three corners, writes it out resolved, and keeps the slacks of the
# worst endpoints and of every port. A second run must read the written
# SDC alone and give the same slacks. The bad case lowers one memory input
# budget, and the slacks must then differ at that port.
CONSTRAINTS_DIR  := $(CHECK_DIR)/constraints
CONSTRAINTS_CASE := tests/cases/constraints_bad_budget.sed
CONSTRAINTS_PORT := m_axi_rvalid
STAMP_constraints = scripts/check_constraints.tcl $(LAYOUT_CFG) $(SDC_FILES) $(FINAL_NETLIST) $(FINAL_SPEF) \
	$(STAMPS)/cells.md5

# Run in folder $(1) of mode $(2) on SDC $(3), named $(4), with settings $(5)
run_constraints = LAYOUT_CELLS=$(CELLS_DIR) FINAL_DIR=$(FINAL_DIR) CHECK_MODE=$(2) CHECK_SDC=$(3) \
	CHECK_RESULT=$(1)/$(4).txt $(5) sta -no_init -no_splash -threads $(LAYOUT_THREADS) -exit scripts/check_constraints.tcl \
	> $(1)/$(4).log 2>&1

$(VIEW_SDCS): $(VIEWS_DIR)/$(TOP)_%.sdc: $(STAMPS)/constraints.md5 $(CELLS)
	mkdir -p $(VIEWS_DIR) $(CONSTRAINTS_DIR)/$*
	$(call run_constraints,$(CONSTRAINTS_DIR)/$*,$*,$(SDC_FILES),project,CHECK_WRITE=$@.new) \
	    || { tail -20 $(CONSTRAINTS_DIR)/$*/project.log; exit 1; }
	mv -f $@.new $@

$(CONSTRAINTS_DIR)/%/passed: $(VIEWS_DIR)/$(TOP)_%.sdc
	@status=0; $(call run_constraints,$(@D),$*,$<,delivered,CHECK_AGAINST=$(@D)/project.txt) || status=$$?; \
	grep -E '^(PASS|FAIL|check_constraints)' $(@D)/delivered.log | sed 's/^/constraints: $*: /'; \
	if [ $$status -ne 0 ]; then tail -5 $(@D)/delivered.log; echo "constraints: $< failed (exit $$status)"; exit 1; fi
	touch $@

$(CONSTRAINTS_DIR)/bad_budget/refused: $(CONSTRAINTS_DIR)/func/passed $(CONSTRAINTS_CASE)
	mkdir -p $(@D)
	sed -f $(CONSTRAINTS_CASE) $(VIEWS_DIR)/$(TOP)_func.sdc > $(@D)/bad.sdc
	@! cmp -s $(@D)/bad.sdc $(VIEWS_DIR)/$(TOP)_func.sdc \
	    || { echo "constraints: $(CONSTRAINTS_CASE) changed nothing"; exit 1; }
	@status=0; $(call run_constraints,$(@D),func,$(@D)/bad.sdc,bad,CHECK_AGAINST=$(CONSTRAINTS_DIR)/func/project.txt) \
	    || status=$$?; \
	grep -E '^FAIL' $(@D)/bad.log | head -3 | sed 's/^/constraints: bad case: /'; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL slacks: port $(CONSTRAINTS_PORT) ' $(@D)/bad.log; then \
	    echo "constraints: $(CONSTRAINTS_CASE) was not refused at $(CONSTRAINTS_PORT) (exit $$status)"; exit 1; \
	fi
	@echo "constraints: $(CONSTRAINTS_CASE) refused as expected"
	touch $@

.PHONY: check-constraints
check-constraints: $(foreach mode,$(VIEW_MODES),$(CONSTRAINTS_DIR)/$(mode)/passed) $(CONSTRAINTS_DIR)/bad_budget/refused

# ----------------------------------------------------------------------------
# Abstract check
# ----------------------------------------------------------------------------
# The abstract must give every DEF pin on its layers and side, obstruct M1
# to M7 over the whole tile and carry VDD and VSS on M9. The bad case must
# fail each of these rules.
ABSTRACT_DIR        := $(CHECK_DIR)/abstract
ABSTRACT_CASE_LEF   := tests/cases/abstract_bad.lef
ABSTRACT_CASE_DEF   := tests/cases/abstract_bad.def
ABSTRACT_CASE_RULES := pins layers sides obstruction supply

.PHONY: check-abstract
check-abstract: $(VIEW_LEF) $(FINAL_DEF) $(ABSTRACT_CASE_LEF) $(ABSTRACT_CASE_DEF) scripts/check_abstract.py
	@mkdir -p $(ABSTRACT_DIR)
	$(PYTHON) scripts/check_abstract.py --lef $(VIEW_LEF) --def $(FINAL_DEF) | tee $(ABSTRACT_DIR)/$(TOP).log
	@status=0; $(PYTHON) scripts/check_abstract.py --lef $(ABSTRACT_CASE_LEF) --def $(ABSTRACT_CASE_DEF) \
	    > $(ABSTRACT_DIR)/bad_case.log 2>&1 || status=$$?; \
	missing=""; \
	for rule in $(ABSTRACT_CASE_RULES); do \
	    grep -q "^FAIL $$rule:" $(ABSTRACT_DIR)/bad_case.log || missing="$$missing $$rule"; \
	done; \
	if [ $$status -ne 1 ] || [ -n "$$missing" ]; then \
	    cat $(ABSTRACT_DIR)/bad_case.log; \
	    echo "check-abstract: $(ABSTRACT_CASE_LEF) was not refused for:$$missing (exit $$status)"; exit 1; \
	fi; \
	grep -E "^FAIL" $(ABSTRACT_DIR)/bad_case.log | sed 's/^/check-abstract: bad case: /'
	@echo "check-abstract: $(ABSTRACT_CASE_LEF) refused as expected"

# ----------------------------------------------------------------------------
# Models against the tile
# ----------------------------------------------------------------------------
# laypnr times every port of the routed database with the final SPEF, and
# sta the model behind a wrapper with the same budgets, drivers and loads,
# per mode at every corner of the views. sta times no register behind a
# clock gate whose test enable is held at 1, so in shift it can't time the
# tile itself. The table sets the two slacks side by side and fails where
# they differ by more than 5 ps outside the resets. The bad case holds one
# port 25.7 ps apart and one timed on the model's side alone.
COMPARE_DIR     := $(BUILD)/views_against_tile
COMPARE_CORNERS := $(VIEW_CORNERS)
COMPARE_CASE    := tests/cases/views_against_tile_bad
COMPARE_RUNS    := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(COMPARE_CORNERS),$(mode)_$(corner)))
COMPARE_ENV      = COMPARE_SIDE=$(1) COMPARE_MODE=$(firstword $(subst _, ,$*)) \
	COMPARE_CORNER=$(lastword $(subst _, ,$*)) COMPARE_DIR=$(COMPARE_DIR) LAYOUT_CELLS=$(CELLS_DIR) \
	LAYOUT_SDC="$(SDC_FILES)" FINAL_DIR=$(FINAL_DIR) VIEWS_DIR=$(VIEWS_DIR)
compare_log      = $(COMPARE_DIR)/$(1)_$*.log

$(COMPARE_DIR)/wrapper.v: $(FINAL_NETLIST) scripts/views_against_tile.py
	mkdir -p $(@D)
	$(PYTHON) scripts/views_against_tile.py wrapper --netlist $< --top $(TOP) --out $@

$(COMPARE_DIR)/tile_%.tsv: $(PLACE_DIR)/13_eco.odb $(FINAL_SPEF) $(SDC_FILES) scripts/views_against_tile.tcl $(CELLS)
	mkdir -p $(@D)
	$(call COMPARE_ENV,tile) COMPARE_DB=$(PLACE_DIR)/13_eco.odb laypnr -threads $(THREADS) \
	    -exit scripts/views_against_tile.tcl > $(call compare_log,tile) 2>&1 \
	    || { tail -20 $(call compare_log,tile); exit 1; }

$(COMPARE_DIR)/model_%.tsv: $(COMPARE_DIR)/tile_%.tsv $(COMPARE_DIR)/wrapper.v $(VIEW_FUNC_LIBS) $(VIEW_SHIFT_LIBS)
	$(call COMPARE_ENV,model) sta -no_init -no_splash -threads $(THREADS) \
	    -exit scripts/views_against_tile.tcl > $(call compare_log,model) 2>&1 \
	    || { tail -20 $(call compare_log,model); exit 1; }

.PHONY: views-against-tile
views-against-tile: $(foreach run,$(COMPARE_RUNS),$(COMPARE_DIR)/tile_$(run).tsv $(COMPARE_DIR)/model_$(run).tsv)
	$(PYTHON) scripts/views_against_tile.py report --dir $(COMPARE_DIR) --runs $(COMPARE_RUNS) \
	    | tee $(COMPARE_DIR)/report.txt
	@status=0; $(PYTHON) scripts/views_against_tile.py report --dir $(COMPARE_CASE) --runs func_slow \
	    > $(COMPARE_DIR)/bad_case.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL func_slow in setup: m_axi_arready ' $(COMPARE_DIR)/bad_case.log \
	    || ! grep -q '^FAIL func_slow ou hold: timed on one side only: net_tx_valid' $(COMPARE_DIR)/bad_case.log; then \
	    cat $(COMPARE_DIR)/bad_case.log; echo "views-against-tile: $(COMPARE_CASE) was not refused (exit $$status)"; exit 1; \
	fi
	@grep '^FAIL' $(COMPARE_DIR)/bad_case.log | sed 's/^/views-against-tile: bad case: /'
	@echo "views-against-tile: $(COMPARE_CASE) refused as expected"

.PHONY: views
views: $(VIEW_FUNC_LIBS) $(VIEW_SHIFT_LIBS) $(VIEW_SDCS) $(VIEW_LEF) $(FINAL_NETLIST) $(FINAL_SPEF) $(FINAL_GDS) \
	check-abstract check-constraints

# ----------------------------------------------------------------------------
# README picture
# ----------------------------------------------------------------------------
# The committed picture is the routed one, scaled to 640 pixels and 64
# colours by ImageMagick.
README_PNG := runs/$(TOP)_routed.png

.PHONY: readme-picture
readme-picture: $(FINAL_PNG)
	convert $(FINAL_PNG) -resize 640x -colors 64 $(README_PNG)
