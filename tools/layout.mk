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
