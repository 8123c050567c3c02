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

STAMP_setup        = flow/setup.tcl $(LAYOUT_COMMON) $(SYNTH_NETLIST) $(SDC_FILES) \
                     $(STAMPS)/cells.md5 $(STAMPS)/laypnr.version
STAMP_floorplan    = flow/floorplan.tcl $(LAYOUT_COMMON) $(PLACE_DIR)/1_setup.odb
STAMP_pins         = flow/pins.tcl $(LAYOUT_COMMON) $(PLACE_DIR)/2_floorplan.odb
STAMP_pdn          = flow/pdn.tcl $(LAYOUT_COMMON) $(PLACE_DIR)/3_pins.odb
STAMP_scan_swap    = flow/scan_swap.tcl $(LAYOUT_COMMON) $(PLACE_DIR)/4_pdn.odb
STAMP_global_place = flow/global_place.tcl $(LAYOUT_COMMON) $(PLACE_DIR)/5_scan_swap.odb
STAMP_scan_stitch  = flow/scan_stitch.tcl $(LAYOUT_COMMON) $(PLACE_DIR)/6_global_place.odb
STAMP_place        = flow/place.tcl $(LAYOUT_COMMON) $(PLACE_DIR)/7_scan_stitch.odb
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
# Each corner's timing view is written by a run of its own. The typical run
# also writes the abstract.
VIEWS_DIR     := $(BUILD)/views
VIEW_CORNERS  := slow typical fast
VIEW_LIBS     := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
STAMP_views    = flow/views.tcl $(LAYOUT_CFG) $(SDC_FILES) $(PLACE_DIR)/13_eco.odb

$(VIEWS_DIR)/$(TOP)_%.lib: $(STAMPS)/views.md5
	mkdir -p $(VIEWS_DIR) && $(LAYOUT_ENV) VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$* \
	    laypnr -exit flow/views.tcl > $(VIEWS_DIR)/$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/$*.log; exit 1; }

$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_DIR)/$(TOP)_typical.lib

.PHONY: views
views: $(VIEW_LIBS) $(VIEWS_DIR)/$(TOP).lef $(FINAL_NETLIST) $(FINAL_GDS)

# ----------------------------------------------------------------------------
# README picture
# ----------------------------------------------------------------------------
# The committed picture is the routed one, scaled to 640 pixels and 64
# colours by ImageMagick.
README_PNG := runs/$(TOP)_routed.png

.PHONY: readme-picture
readme-picture: $(FINAL_PNG)
	convert $(FINAL_PNG) -resize 640x -colors 64 $(README_PNG)
