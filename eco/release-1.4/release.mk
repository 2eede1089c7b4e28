# Vitrel-DEM release 1.4

# Release 1.3.1's RTL with this release's patches, laid out anew by the base flow and repaired for slew and load by a
# stage of this release's own; release 1.3's tape-out ECO (SRAM input buffers and spare groups) and release 1.3.2's
# antenna ECO then run on that layout, as they ran on release 1.2's. The functional ECO that was tried first is in
# eco/release-1.4/functional.mk, which make does not read.
R14_OUT := build/release-1.4
R14_SRC := $(R14_OUT)/src
R14_PATCHES := $(sort $(wildcard eco/release-1.4/*.patch))
R14_DESIGN := $(R14_OUT)/design.json
R14_RTL_FILES := $(addprefix $(R14_SRC)/,$(RTL_FILES))
R14_LAYOUT_OUT := $(R14_OUT)/layout
R14_LAYOUT_DIR := $(R14_LAYOUT_OUT)/final
R14_LAYOUT_ODB := $(R14_LAYOUT_DIR)/vitrel_dem.odb
R14_SLEW_DIR := $(R14_OUT)/slew
R14_SLEW_ODB := $(R14_SLEW_DIR)/vitrel_dem.odb
R14_TAPEOUT_DIR := $(R14_OUT)/tapeout
R14_TAPEOUT_ODB := $(R14_TAPEOUT_DIR)/vitrel_dem.odb
R14_TAPEOUT_GDS := $(R14_TAPEOUT_DIR)/vitrel_dem.gds
R14_TAPEOUT_ANTENNA := $(R14_TAPEOUT_DIR)/antenna_gds
R14_FINAL_DIR := $(R14_OUT)/final
R14_FINAL_ODB := $(R14_FINAL_DIR)/vitrel_dem.odb
R14_FINAL_GDS := $(R14_FINAL_DIR)/vitrel_dem.gds
R14_FINAL_ANTENNA := $(R14_FINAL_DIR)/antenna_gds
R14_SIGNOFF_CONFIG := signoff/vitrel_dem-1.4.toml
R14_SIGNOFF_OUT := build/signoff/vitrel_dem-1.4
# The base flow's make on this release's RTL, with its stages in R14_LAYOUT_OUT
R14_FLOW = $(MAKE) --no-print-directory FLOW_OUT=$(R14_LAYOUT_OUT) RTL_FILES="$(R14_RTL_FILES)"

.PHONY: r14-source r14-layout r14-slew r14-tapeout r14-antenna antenna-gds-r14 r14-handoff r14-views-update check-routed-r14 \
    check-scan-routed-r14 reset-x-r14 check-models-r14 check-spares-r14 sram-corners-r14 unit-tests-r14 \
    check-function-r14 check-function-r14-ci r14-place r14-early-checks check-floorplan-r14 check-power-sources-r14 flow-ci-r14 check-early-r14 \
    check-scan-r14 signoff signoff-r14

r14-source: $(R14_DESIGN)
r14-layout: $(R14_LAYOUT_ODB)
r14-slew: $(R14_SLEW_ODB)
r14-tapeout: $(R14_TAPEOUT_GDS)
r14-antenna: $(R14_FINAL_GDS)

# Copy the release's RTL and bench, apply release 1.2's and 1.3's patches and then this release's, in name order
$(R14_DESIGN): $(ECO_PATCHES) $(ECO2_PATCHES) $(R14_PATCHES) design.json $(RTL_FILES) $(wildcard tb/*.sv) eco/release-1.4/release.mk
	@rm -rf $(R14_SRC) && mkdir -p $(R14_SRC)
	cp -r rtl tb design.json $(R14_SRC)/
	@for patch_file in $(ECO_PATCHES) $(ECO2_PATCHES) $(R14_PATCHES); do \
	    echo "r14-source: applying $$patch_file"; \
	    patch --quiet --no-backup-if-mismatch -p1 -d $(R14_SRC) < $$patch_file || exit 1; \
	done
	$(PYTHON) -c "import json,sys; d=json.load(open('$(R14_SRC)/design.json')); fix=lambda p: '$(R14_SRC)/'+p if p.split('/')[0] in ('rtl','tb') else p; d['files']=[fix(p) for p in d['files']]; d['bench']['files']=[fix(p) for p in d['bench']['files']]; json.dump(d,open('$@','w'),indent=2)"
	@echo "r14-source: $@ written"

$(R14_RTL_FILES): $(R14_DESIGN)

# The base flow, from synthesis to the finished database, on this release's RTL; its own stamps decide what reruns
# In the flow's own make, whose FLOW_OUT is the layout's folder, this target is the flow's finish stage
ifneq ($(FLOW_OUT),$(R14_LAYOUT_OUT))
$(R14_LAYOUT_ODB): $(R14_DESIGN) FORCE
	@$(R14_FLOW) finish
endif

# The new layout's nets with a pin over its slew or load limit, each with a buffer that takes its far pins, and the
# clock leaf drivers whose register clock pins are over R14_CLOCK_SLEW at tt, each one size larger; the stage fails
# when a register clock pin is still over it. R14_CLOCK_SLEW leaves 5 ps under the specification's 150 ps at tt for
# the later ECOs' rerouting.
R14_CLOCK_SLEW := 0.145
R14_SLEW_SCRIPTS := eco/release-1.4/slew_eco.tcl eco/release-1.4/clock_slew.tcl flow/scan_chains.tcl
$(R14_SLEW_DIR)/inputs.sha256: $(R14_LAYOUT_ODB) $(R14_SLEW_SCRIPTS) $(SRAM_ANTENNA_LEFS) $(BACKEND_COMMON) FORCE
	$(call input_stamp,slew_eco R14_CLOCK_SLEW=$(R14_CLOCK_SLEW) THREADS=$(BACKEND_THREADS))

$(R14_SLEW_ODB): $(R14_SLEW_DIR)/inputs.sha256
	$(call run_stage,clock_slew_start,INPUT_DIR=$(R14_LAYOUT_DIR) CLOCK_SLEW_BOUND=$(R14_CLOCK_SLEW) CLOCK_SLEW_LIST=$(@D)/clock_slew_start.txt VIEWS_DIR=$(FLOW_VIEWS) $(OPENROAD) -exit -no_init -no_splash eco/release-1.4/clock_slew.tcl)
	@grep "^clock_slew:" $(@D)/clock_slew_start.log | sed "s/^/  /"
	$(call run_stage,slew_eco,BASE_DIR=$(R14_LAYOUT_DIR) CLOCK_SLEW_LIST=$(@D)/clock_slew_start.txt THREADS=$(BACKEND_THREADS) QT_QPA_PLATFORM=offscreen VIEWS_DIR=$(FLOW_VIEWS) STAGE_DIR=$(@D) $(OPENROAD) -exit -no_init -no_splash eco/release-1.4/slew_eco.tcl)
	@grep "^slew_eco:" $(@D)/slew_eco.log | sed "s/^/  /"
	$(call run_stage,clock_slew,INPUT_DIR=$(@D) CLOCK_SLEW_BOUND=$(R14_CLOCK_SLEW) CLOCK_SLEW_FAIL=1 CLOCK_SLEW_LIST=$(@D)/clock_slew.txt VIEWS_DIR=$(FLOW_VIEWS) $(OPENROAD) -exit -no_init -no_splash eco/release-1.4/clock_slew.tcl)
	@grep "^clock_slew:" $(@D)/clock_slew.log | sed "s/^/  /"

# Release 1.3's tape-out ECO on the repaired layout: SRAM input buffers and spare groups in free sites, no start cell moved
# Each spare cell goes to a free row span near its group's site, and a site needs room for the whole group: on this
# layout legalization otherwise moved groups out of the plan's reach (run r30)
R14_TAPEOUT_SETTINGS := SPARE_FREE_SITES=1
$(R14_TAPEOUT_DIR)/inputs.sha256: $(R14_SLEW_ODB) $(ECO2_SRAM_VIEWS) eco/release-1.3/tapeout_eco.tcl eco/release-1.3/rerouted_nets.py \
    flow/scan_chains.tcl flow/stream.py $(SRAM_ANTENNA_LEFS) $(BACKEND_COMMON) FORCE
	$(call input_stamp,eco_tapeout $(R14_TAPEOUT_SETTINGS) THREADS=$(BACKEND_THREADS))

$(R14_TAPEOUT_ODB): $(R14_TAPEOUT_DIR)/inputs.sha256
	$(call run_stage,eco_tapeout,BASE_DIR=$(R14_SLEW_DIR) $(R14_TAPEOUT_SETTINGS) THREADS=$(BACKEND_THREADS) QT_QPA_PLATFORM=offscreen VIEWS_DIR=$(ECO2_VIEWS) STAGE_DIR=$(@D) $(OPENROAD) -exit -no_init -no_splash eco/release-1.3/tapeout_eco.tcl)
	@grep "^eco_tapeout:" $(@D)/eco_tapeout.log | sed "s/^/  /"
	$(call run_stage,rerouted_nets,$(PYTHON) eco/release-1.3/rerouted_nets.py $(R14_SLEW_DIR)/vitrel_dem.def $(@D)/vitrel_dem.def --released $(@D)/released_nets.txt --report $(@D)/rerouted_nets.rpt)
	@grep "^rerouted_nets:" $(@D)/rerouted_nets.log | grep -v "rerouted_nets: reading" | sed "s/^/  /"

$(R14_TAPEOUT_GDS): $(R14_TAPEOUT_ODB)
	$(call run_stage,stream,DESIGN_NAME=vitrel_dem DEF_FILE=$(<D)/vitrel_dem.def GDS_FILE=$@ LEF_FILES="$(KIT_LEFS) $(SRAM_ANTENNA_LEFS)" CELL_GDS="$(KIT_GDS)" KLAYOUT_TECH=$(KLAYOUT_TECH) $(PYTHON_EXE) flow/stream.py)

# The GDS antenna check of the tape-out ECO's layout: its breaches, named, are the antenna ECO's input, so a breach
# does not stop make here
$(R14_TAPEOUT_ANTENNA)/antenna_gds_named.json: $(R14_TAPEOUT_GDS) $(ANTENNA_GDS_SCRIPTS)
	@echo "== antenna_gds of $(R14_TAPEOUT_DIR)"
	@$(ANTENNA_GDS_RUN) $(R14_TAPEOUT_DIR) $(@D); status=$$?; [ $$status -le 1 ] || { rm -f $@; exit 1; }

# Release 1.3.2's antenna ECO on it: a buffer before the pins at risk of each breach, with its settings
$(R14_FINAL_DIR)/inputs.sha256: $(R14_TAPEOUT_ODB) $(R14_TAPEOUT_ANTENNA)/antenna_gds_named.json $(ECO2_SRAM_VIEWS) \
    eco/release-1.3.2/antenna_eco.tcl eco/release-1.3/rerouted_nets.py flow/stream.py $(SRAM_ANTENNA_LEFS) $(BACKEND_COMMON) FORCE
	$(call input_stamp,eco_antenna $(ANTENNA_ECO_SETTINGS) THREADS=$(BACKEND_THREADS))

$(R14_FINAL_ODB): $(R14_FINAL_DIR)/inputs.sha256
	$(call run_stage,eco_antenna,BASE_DIR=$(R14_TAPEOUT_DIR) BREACHES=$(R14_TAPEOUT_ANTENNA)/antenna_gds_named.json $(ANTENNA_ECO_SETTINGS) THREADS=$(BACKEND_THREADS) QT_QPA_PLATFORM=offscreen VIEWS_DIR=$(ECO2_VIEWS) STAGE_DIR=$(@D) $(OPENROAD) -exit -no_init -no_splash eco/release-1.3.2/antenna_eco.tcl)
	@grep "^antenna_eco:" $(@D)/eco_antenna.log | sed "s/^/  /"
	$(call run_stage,rerouted_nets,$(PYTHON) eco/release-1.3/rerouted_nets.py $(R14_TAPEOUT_DIR)/vitrel_dem.def $(@D)/vitrel_dem.def --released $(@D)/released_nets.txt --report $(@D)/rerouted_nets.rpt)
	@grep "^rerouted_nets:" $(@D)/rerouted_nets.log | grep -v "rerouted_nets: reading" | sed "s/^/  /"

$(R14_FINAL_GDS): $(R14_FINAL_ODB)
	$(call run_stage,stream,DESIGN_NAME=vitrel_dem DEF_FILE=$(<D)/vitrel_dem.def GDS_FILE=$@ LEF_FILES="$(KIT_LEFS) $(SRAM_ANTENNA_LEFS)" CELL_GDS="$(KIT_GDS)" KLAYOUT_TECH=$(KLAYOUT_TECH) $(PYTHON_EXE) flow/stream.py)

# The GDS antenna check of the final layout, which fails on any breach
antenna-gds-r14: $(R14_FINAL_GDS)
	@echo "== antenna-gds of $(R14_FINAL_DIR)"
	@$(ANTENNA_GDS_RUN) $(R14_FINAL_DIR) $(R14_FINAL_ANTENNA)

# Hand-off views under the SRAM corner derate, one mode and corner a session
R14_HANDOFF_WORK := $(R14_OUT)/handoff_work
R14_HANDOFF_DIR := $(R14_OUT)/handoff
R14_HANDOFF_SDC := $(foreach mode,$(MODES),$(R14_HANDOFF_WORK)/vitrel_dem_$(mode).sdc)
R14_TIMING_VIEWS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(R14_HANDOFF_WORK)/vitrel_dem_$(mode)_$(corner).lib))
R14_SCAN_DEFINITION := $(R14_HANDOFF_WORK)/vitrel_dem_scan_chains.txt
R14_CHECK_DIR := $(R14_OUT)/checks

$(R14_HANDOFF_WORK)/vitrel_dem_%.sdc: $(R14_FINAL_GDS) $(SRAM_VIEWS) flow/views.tcl flow/config.tcl flow/report.tcl flow/backend.tcl \
    constraints/vitrel_dem_%.sdc $(SRAM_DERATE_SDC)
	@mkdir -p $(@D)
	$(call run_stage,sdc_$*,FINAL_DIR=$(R14_FINAL_DIR) EXTRA_SDC=$(SRAM_DERATE_SDC) VIEW=sdc VIEW_MODE=$* $(OPENROAD_RUN) flow/views.tcl)
	$(call run_stage,sdc_check_$*,FINAL_DIR=$(R14_FINAL_DIR) VIEW=sdc_check VIEW_MODE=$* VIEWS_DIR=$(FLOW_VIEWS) STAGE_DIR=$(@D) $(STA) -exit -no_init -no_splash flow/views.tcl)
	@grep -E "^views: (wrote|same|source|readback|.*reads back)" $(@D)/sdc_$*.log $(@D)/sdc_check_$*.log | sed 's/^[^:]*:/  /'

$(R14_HANDOFF_WORK)/vitrel_dem_%.lib: $(R14_HANDOFF_SDC) flow/views.tcl $(MODEL_SDC_FUNC) $(MODEL_SDC_SHIFT)
	$(call run_stage,$*,FINAL_DIR=$(R14_FINAL_DIR) VIEW=liberty VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(patsubst $(word 1,$(subst _, ,$*))_%,%,$*) MODEL_SDC=$(if $(filter func_%,$*),$(MODEL_SDC_FUNC),$(MODEL_SDC_SHIFT)) $(OPENROAD_RUN) flow/views.tcl)

# The scan chains traced through the final netlist, in the order that the new layout's placement stitched them
$(R14_SCAN_DEFINITION): $(R14_FINAL_GDS) flow/scan_trace.tcl flow/config.tcl
	@mkdir -p $(@D)
	$(call run_stage,scan_trace,INPUT_ODB=$(R14_FINAL_ODB) PLACED_CHAINS=$(R14_LAYOUT_OUT)/place/scan_chains.txt SCAN_CHAIN_FILE=$@ $(OPENROAD_RUN) flow/scan_trace.tcl)
	@grep "^scan:" $(@D)/scan_trace.log | sed 's/^/  /'

# Collect the hand-off and give the checksums of its layout, netlist and parasitics, the dates left out
r14-handoff: $(R14_FINAL_GDS) $(R14_TIMING_VIEWS) $(R14_HANDOFF_SDC) $(R14_SCAN_DEFINITION)
	@rm -rf $(R14_HANDOFF_DIR) && mkdir -p $(R14_HANDOFF_DIR)
	cp $(R14_FINAL_DIR)/vitrel_dem.gds $(R14_FINAL_DIR)/vitrel_dem.lef $(R14_FINAL_DIR)/vitrel_dem.v $(R14_HANDOFF_DIR)/
	cp $(foreach corner,$(CORNERS),$(R14_FINAL_DIR)/vitrel_dem_$(corner).spef) $(R14_HANDOFF_DIR)/
	cp $(R14_TIMING_VIEWS) $(R14_HANDOFF_SDC) $(R14_SCAN_DEFINITION) $(R14_HANDOFF_DIR)/
	@ls -l $(R14_HANDOFF_DIR) | tail -n +2 | awk '{printf "  %-40s %12d\n", $$9, $$5}'
	@{ cd $(R14_FINAL_DIR) && sha256sum vitrel_dem.def vitrel_dem.v && \
	    for corner in $(CORNERS); do \
	        echo "$$(grep -v '^\*DATE ' vitrel_dem_$$corner.spef | sha256sum | cut -d' ' -f1)  vitrel_dem_$$corner.spef without *DATE"; \
	    done && \
	    echo "$$($(PYTHON) $(CURDIR)/eco/release-1.3.1/gds_checksum.py vitrel_dem.gds | cut -d' ' -f1)  vitrel_dem.gds with its dates zeroed"; } \
	    > $(R14_HANDOFF_DIR)/checksums.sha256
	@sed 's/^/  /' $(R14_HANDOFF_DIR)/checksums.sha256

# Refresh the committed views from this hand-off
r14-views-update: r14-handoff
	cp $(addprefix $(R14_HANDOFF_DIR)/,$(COMMITTED_VIEWS)) views/
	@echo "r14-views-update: copied $(words $(COMMITTED_VIEWS)) views from $(R14_HANDOFF_DIR) into views/"

# Hold the new layout to the clock and hold-buffer targets
check-routed-r14: $(R14_FINAL_GDS)
	@echo "== check-routed-r14"
	@mkdir -p $(R14_CHECK_DIR)
	@status=0; \
	for mode in $(MODES); do for corner in $(CORNERS); do \
	    CHECK_ODB=$(R14_FINAL_ODB) CHECK_SPEF=$(R14_FINAL_DIR)/vitrel_dem_$$corner.spef CHECK_CORNER=$$corner CHECK_MODE=$$mode \
	    CHECK_REPORT=$(R14_CHECK_DIR)/clocks_$${mode}_$$corner.rpt VIEWS_DIR=$(FLOW_VIEWS) \
	    $(OPENROAD) -exit -no_init -no_splash scripts/clock_report.tcl > $(R14_CHECK_DIR)/clocks_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -E "^(clock_report|ok|FAIL)" $(R14_CHECK_DIR)/clocks_$${mode}_$$corner.log; \
	done; done; \
	CHECK_ODB=$(R14_FINAL_ODB) HOLD_LIST=$(R14_FINAL_DIR)/hold_buffers.txt CHECK_REPORT=$(R14_CHECK_DIR)/hold_share.rpt \
	    $(OPENROAD) -exit -no_init -no_splash scripts/hold_share.tcl > $(R14_CHECK_DIR)/hold_share.log 2>&1 || status=1; \
	grep -E "^(hold_share|ok|FAIL)" $(R14_CHECK_DIR)/hold_share.log; \
	exit $$status

# Shift a pattern through every chain of the new netlist
check-scan-routed-r14: $(R14_FINAL_GDS) $(R14_SCAN_DEFINITION)
	$(PYTHON) scripts/scan_shift_check.py $(R14_FINAL_DIR)/vitrel_dem.v $(R14_SCAN_DEFINITION) --work $(R14_OUT)/scan_check_routed

# Check that no control output of this release's RTL is unknown after reset
reset-x-r14: $(R14_DESIGN)
	bash tests/reset_x/run.sh $(R14_SRC)

# Run the unit testbenches on this release's RTL, the ring handshake's among them
unit-tests-r14: $(R14_DESIGN)
	bash tests/units/run.sh --src $(R14_SRC)

# Hold the spare groups to the plan on the new layout
check-spares-r14: $(R14_FINAL_GDS)
	@echo "== check-spares-r14"
	@mkdir -p $(R14_CHECK_DIR)
	@CHECK_ODB=$(R14_FINAL_ODB) CHECK_REPORT=$(R14_CHECK_DIR)/spares.rpt SPARE_MAX_DISTANCE=$(SPARE_MAX_DISTANCE) \
	    SPARE_MAX_CHANNEL_DISTANCE=$(SPARE_MAX_CHANNEL_DISTANCE) SPARE_MIN_GROUPS=$(SPARE_MIN_GROUPS) \
	    timeout 1800 $(OPENROAD) -exit -no_init -no_splash scripts/check_spares.tcl 2>&1 | \
	    grep -v "^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components\|LEFPARS"; exit $${PIPESTATUS[0]}

# Time each model against the flat timing of the new layout, one mode and corner a session, four at once
CHECK_MODELS_R14_DIR := $(R14_OUT)/check_models
CHECK_MODELS_R14_RUN = CHECK_DIR=$(CHECK_MODELS_R14_DIR) FINAL_DIR=$(R14_FINAL_DIR) MODEL_DIR=$(R14_HANDOFF_WORK) VIEWS_DIR=$(FLOW_VIEWS)

check-models-r14: $(R14_TIMING_VIEWS) $(SRAM_VIEWS)
	@echo "== check-models-r14"
	@rm -rf $(CHECK_MODELS_R14_DIR) && mkdir -p $(CHECK_MODELS_R14_DIR)
	@status=0; \
	for mode in $(MODES); do for corner in $(CORNERS); do echo "$$mode $$corner"; done; done | \
	    $(CHECK_MODELS_R14_RUN) xargs -P 4 -n 2 sh -c 'CHECK_STEP=flat CHECK_MODE=$$0 CHECK_CORNER=$$1 $(STA) -exit -no_init -no_splash scripts/check_models.tcl > $$CHECK_DIR/flat_$$0_$$1.log 2>&1 && CHECK_STEP=model CHECK_MODE=$$0 CHECK_CORNER=$$1 $(STA) -exit -no_init -no_splash scripts/check_models.tcl > $$CHECK_DIR/model_$$0_$$1.log 2>&1' || status=1; \
	grep -h "^check_models" $(CHECK_MODELS_R14_DIR)/*.log; \
	$(CHECK_MODELS_R14_RUN) CHECK_STEP=compare $(STA) -exit -no_init -no_splash scripts/check_models.tcl || status=1; \
	exit $$status

# SRAM read and input slack of the new layout under each derate case, with release 1.3.1's named paths for the corner
# ratios as they stand in this layout
sram-corners-r14: $(R14_FINAL_GDS) $(ECO2_SRAM_VIEWS)
	$(MAKE) --no-print-directory sram-corners SRAM_CORNERS_FINAL=$(R14_FINAL_DIR) SRAM_CORNERS_DIR=$(R14_OUT)/sram_corners \
	    SRAM_CORNERS_GDS=$(R14_FINAL_GDS) SRAM_CORNERS_RATIO_PATHS=eco/release-1.4/ratio_paths.txt

# Check this release's RTL and bench with the sign-off tool, with coverage and mutants
check-function-r14: r14-source $(ECO2_SRAM_VIEWS)
	signoff run $(R14_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function-r14

# The same without coverage and mutants, beside the flow in CI
check-function-r14-ci: r14-source $(ECO2_SRAM_VIEWS)
	signoff run $(R14_SIGNOFF_CONFIG) --only lock,design,bench -j 4 --out build/signoff/function-r14-ci

# The base flow's placement and early checks on the new layout, each in the flow's make; r14-early-checks runs four of
# them in one make, so that no two makes write one stage's stamp at once
R14_FLOW_CHECKS = $(R14_FLOW) SIGNOFF_CONFIG=$(R14_SIGNOFF_CONFIG) SIGNOFF_EARLY_OUT=build/signoff/early-r14
r14-place: r14-source
	@$(R14_FLOW) place

check-floorplan-r14 check-power-sources-r14 flow-ci-r14 check-early-r14 check-scan-r14: r14-source
	@$(R14_FLOW_CHECKS) $(patsubst %-r14,%,$@)

r14-early-checks: r14-source
	@$(R14_FLOW_CHECKS) -j 4 --output-sync=target flow-ci check-early check-scan check-power-sources

# Build the new layout, both ECOs on it and the hand-off, run the whole sign-off and the project's own checks on the
# final layout, the crosstalk bound last, and fail if any failed
signoff signoff-r14: r14-handoff r14-source
	@status=0; \
	signoff run $(R14_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(R14_SIGNOFF_OUT) $(SIGNOFF_ARGS) > $(R14_OUT)/signoff_run.log 2>&1 || status=1; \
	tail -n 40 $(R14_OUT)/signoff_run.log; \
	for check in check-floorplan-r14 check-power-sources-r14 check-routed-r14 check-scan-routed-r14 reset-x-r14 unit-tests-r14 \
	    check-models-r14 check-spares-r14 sram-corners-r14 antenna-gds-r14; do \
	    $(MAKE) --no-print-directory $$check || { echo "FAIL  $$check"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory crosstalk-bound XT_SIGNOFF=$(R14_SIGNOFF_OUT) XT_DEF=$(R14_FINAL_DIR)/vitrel_dem.def || \
	    { echo "FAIL  crosstalk-bound"; status=1; }; \
	exit $$status
