# Vitrel-DEM release 1.4

# Release 1.3.1's RTL with this release's patches, as a functional ECO on release 1.3's routed database
R14_OUT := build/release-1.4
R14_SRC := $(R14_OUT)/src
R14_PATCHES := $(sort $(wildcard eco/release-1.4/*.patch))
R14_DESIGN := $(R14_OUT)/design.json
R14_RTL_FILES := $(addprefix $(R14_SRC)/,$(RTL_FILES))
R14_SYNTH := $(R14_OUT)/synth/vitrel_dem.v
R14_PATCH := $(R14_OUT)/patch/eco_patch.tcl
R14_FINAL_DIR := $(R14_OUT)/final
R14_FINAL_ODB := $(R14_FINAL_DIR)/vitrel_dem.odb
R14_FINAL_GDS := $(R14_FINAL_DIR)/vitrel_dem.gds
R14_SCOPE := u_frame_sync. u_carrier_recovery. u_rs_decoder. u_registers. u_ring_interface. RING_ request_ acknowledge_ response_data carrier_lock_ tmcc_ok_ relock_request_ stream_select

.PHONY: r14-source r14-synth r14-patch r14-func r14-layout r14-handoff r14-views-update check-routed-r14 check-scan-routed-r14 \
    reset-x-r14 check-models-r14 check-spares-r14 sram-corners-r14 unit-tests-r14 check-function-r14 signoff-r14

r14-source: $(R14_DESIGN)
r14-synth: $(R14_SYNTH)
r14-patch: $(R14_PATCH)
r14-func: $(R14_FINAL_GDS)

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

# Synthesis of the patched RTL with the release's script and settings
$(R14_OUT)/synth/inputs.sha256: $(R14_RTL_FILES) flow/synth.tcl flow/config.tcl FORCE
	$(call input_stamp,ACS_WIDTH=$(ACS_WIDTH) $(RTL_FILES))

$(R14_SYNTH): $(R14_OUT)/synth/inputs.sha256
	$(call run_stage,synth,STAGE_DIR=$(@D) RTL_FILES="$(R14_RTL_FILES)" ACS_WIDTH=$(ACS_WIDTH) $(YOSYS) -c flow/synth.tcl)
	@grep -E "Chip area|cells$$" $(@D)/cells.rpt | sed 's/^ */  /'

# The registers whose cones differ in function between release 1.2's patched synthesis, which release 1.3's layout
# carries, and this release's
$(R14_PATCH): $(ECO_SYNTH) $(R14_SYNTH) eco/cone_diff.py
	@mkdir -p $(@D)
	$(call run_stage,cone_diff,$(PYTHON) eco/cone_diff.py $(ECO_SYNTH) $(R14_SYNTH) $(addprefix --scope ,$(R14_SCOPE)) --prefix eco14_ --like-by-prefix --name-added-outputs --tie-dropped-resets --liberty $(CELL_LIBERTY) --patch $@ --report $(@D)/cone_diff.rpt)
	@grep -E "^cone_diff:" $(@D)/cone_diff.log | sed 's/^/  /'

# The patch placed and routed on release 1.3's final database, with fill, extraction and GDS
# The stage's settings are part of its input stamp, so that a change of one reruns it
R14_ECO_SETTINGS := ECO_PREFIX=eco14_ ECO_BUFFER_START_LOADS=1 ECO_REPAIR_SETUP=1 ECO_LATE_INCREMENTAL=1 ECO_DEEP_SWEEP=1 \
    ECO_NEW_CELL_PADDING=3 THREADS=$(BACKEND_THREADS)
$(R14_FINAL_DIR)/inputs.sha256: $(ECO2_FINAL_ODB) $(R14_PATCH) $(ECO2_SCAN_DEFINITION) $(ECO2_SRAM_VIEWS) eco/func_eco.tcl \
    flow/scan_chains.tcl $(SRAM_ANTENNA_LEFS) $(BACKEND_COMMON) FORCE
	$(call input_stamp,eco_func $(R14_ECO_SETTINGS))

# Edits, global and detailed routing in one session, written as routed_first.odb
$(R14_FINAL_DIR)/routed_first.odb: $(R14_FINAL_DIR)/inputs.sha256
	$(call run_stage,eco_func,BASE_DIR=$(ECO2_FINAL_DIR) ECO_PATCH=$(R14_PATCH) $(R14_ECO_SETTINGS) SCAN_CHAINS=$(ECO2_SCAN_DEFINITION) QT_QPA_PLATFORM=offscreen VIEWS_DIR=$(ECO2_VIEWS) STAGE_DIR=$(@D) $(OPENROAD) -exit -no_init -no_splash eco/func_eco.tcl)
	@grep "^eco_func:" $(@D)/eco_func.log | grep -v " moved from \| added on \|register .* removed\|endpoint " | sed "s/^/  /"

# Antenna diodes and their routing in a session of their own, written as detail.odb
$(R14_FINAL_DIR)/diodes_inputs.sha256: $(R14_FINAL_DIR)/routed_first.odb eco/func_eco_diodes.tcl eco/antenna_diodes.tcl FORCE
	$(call input_stamp,eco_diodes ECO_PREFIX=eco14_ THREADS=$(BACKEND_THREADS))

$(R14_FINAL_DIR)/detail.odb: $(R14_FINAL_DIR)/diodes_inputs.sha256
	$(call run_stage,eco_diodes,ECO_PREFIX=eco14_ THREADS=$(BACKEND_THREADS) QT_QPA_PLATFORM=offscreen VIEWS_DIR=$(ECO2_VIEWS) STAGE_DIR=$(@D) $(OPENROAD) -exit -no_init -no_splash eco/func_eco_diodes.tcl)
	@grep "^eco_func:" $(@D)/eco_diodes.log | grep -v ": diode " | sed "s/^/  /"

# Fill, database, netlist, abstract, extraction and checks in a session of their own
$(R14_FINAL_DIR)/finish_inputs.sha256: $(R14_FINAL_DIR)/detail.odb eco/func_eco_resume.tcl eco/func_eco_finish.tcl flow/stream.py FORCE
	$(call input_stamp,eco_finish)

$(R14_FINAL_ODB): $(R14_FINAL_DIR)/finish_inputs.sha256
	$(call run_stage,eco_finish,THREADS=$(BACKEND_THREADS) QT_QPA_PLATFORM=offscreen VIEWS_DIR=$(ECO2_VIEWS) STAGE_DIR=$(@D) $(OPENROAD) -exit -no_init -no_splash eco/func_eco_resume.tcl)
	@grep "^eco_func:" $(@D)/eco_finish.log | sed "s/^/  /"

$(R14_FINAL_GDS): $(R14_FINAL_ODB)
	$(call run_stage,stream,DESIGN_NAME=vitrel_dem DEF_FILE=$(<D)/vitrel_dem.def GDS_FILE=$@ LEF_FILES="$(KIT_LEFS) $(SRAM_ANTENNA_LEFS)" CELL_GDS="$(KIT_GDS)" KLAYOUT_TECH=$(KLAYOUT_TECH) $(PYTHON_EXE) flow/stream.py)

# Release 1.4 as a new layout instead: the base flow, from synthesis to the finished database, on this release's RTL
R14_LAYOUT_OUT := $(R14_OUT)/layout
r14-layout: $(R14_DESIGN)
	$(MAKE) --no-print-directory finish FLOW_OUT=$(R14_LAYOUT_OUT) RTL_FILES="$(R14_RTL_FILES)"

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

$(R14_SCAN_DEFINITION): $(R14_FINAL_GDS) $(ECO2_SCAN_DEFINITION) flow/scan_trace.tcl flow/config.tcl
	@mkdir -p $(@D)
	$(call run_stage,scan_trace,INPUT_ODB=$(R14_FINAL_ODB) PLACED_CHAINS=$(ECO2_SCAN_DEFINITION) SCAN_CHAIN_FILE=$@ $(OPENROAD_RUN) flow/scan_trace.tcl)
	@grep "^scan:" $(@D)/scan_trace.log | sed 's/^/  /'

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

# Refresh the committed views of release 1.4 from this hand-off
r14-views-update: r14-handoff
	@mkdir -p views/release-1.4
	cp $(addprefix $(R14_HANDOFF_DIR)/,$(COMMITTED_VIEWS)) views/release-1.4/
	@echo "r14-views-update: copied $(words $(COMMITTED_VIEWS)) views from $(R14_HANDOFF_DIR) into views/release-1.4/"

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

# SRAM read and input slack of the new layout under each derate case
sram-corners-r14: $(R14_FINAL_GDS) $(ECO2_SRAM_VIEWS)
	$(MAKE) --no-print-directory sram-corners SRAM_CORNERS_FINAL=$(R14_FINAL_DIR) SRAM_CORNERS_DIR=$(R14_OUT)/sram_corners

# Check this release's RTL and bench with the sign-off tool, with coverage and mutants
R14_SIGNOFF_CONFIG := signoff/vitrel_dem-1.4.toml
R14_SIGNOFF_OUT := build/signoff/vitrel_dem-1.4
check-function-r14: r14-source $(ECO2_SRAM_VIEWS)
	signoff run $(R14_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function-r14

# Build the base, the three ECOs and this release's hand-off, run its whole sign-off and the project's own checks on
# its layout, the crosstalk bound last, and fail if any failed
signoff-r14: r14-handoff r14-source
	@status=0; \
	signoff run $(R14_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(R14_SIGNOFF_OUT) $(SIGNOFF_ARGS) > $(R14_OUT)/signoff_run.log 2>&1 || status=1; \
	tail -n 40 $(R14_OUT)/signoff_run.log; \
	for check in check-floorplan check-power-sources check-routed-r14 check-scan-routed-r14 reset-x-r14 unit-tests-r14 \
	    check-models-r14 check-spares-r14 sram-corners-r14; do \
	    $(MAKE) --no-print-directory $$check || { echo "FAIL  $$check"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory crosstalk-bound XT_SIGNOFF=$(R14_SIGNOFF_OUT) XT_DEF=$(R14_FINAL_DIR)/vitrel_dem.def || \
	    { echo "FAIL  crosstalk-bound"; status=1; }; \
	exit $$status
