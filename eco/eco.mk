# Vitrel-DEM functional ECO of release 1.2

ECO_OUT := build/eco
ECO_SRC := $(ECO_OUT)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN := $(ECO_OUT)/design.json

.PHONY: eco-source

eco-source: $(ECO_DESIGN)

# Copy the release's RTL and bench and apply the patches in name order
$(ECO_DESIGN): $(ECO_PATCHES) design.json $(RTL_FILES) $(wildcard tb/*.sv) eco/eco.mk
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	@for patch_file in $(ECO_PATCHES); do \
	    echo "eco-source: applying $$patch_file"; \
	    patch --quiet --no-backup-if-mismatch -p1 -d $(ECO_SRC) < $$patch_file || exit 1; \
	done
	$(PYTHON) -c "import json,sys; d=json.load(open('$(ECO_SRC)/design.json')); fix=lambda p: '$(ECO_SRC)/'+p if p.split('/')[0] in ('rtl','tb') else p; d['files']=[fix(p) for p in d['files']]; d['bench']['files']=[fix(p) for p in d['bench']['files']]; json.dump(d,open('$@','w'),indent=2)"
	@echo "eco-source: $@ written"

ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SYNTH := $(ECO_OUT)/synth/vitrel_dem.v
ECO_PATCH := $(ECO_OUT)/patch/ring_patch.tcl
ECO_FINAL_DIR := $(ECO_OUT)/final
ECO_FINAL_ODB := $(ECO_FINAL_DIR)/vitrel_dem.odb
ECO_FINAL_GDS := $(ECO_FINAL_DIR)/vitrel_dem.gds
ECO_SCOPE := u_ring_interface. RING_ request_
CELL_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

.PHONY: eco-synth eco-patch eco-func

eco-synth: $(ECO_SYNTH)
eco-patch: $(ECO_PATCH)
eco-func: $(ECO_FINAL_GDS)

$(ECO_RTL_FILES): $(ECO_DESIGN)

# Synthesis of the patched RTL with the release's script and settings
$(ECO_OUT)/synth/inputs.sha256: $(ECO_RTL_FILES) flow/synth.tcl flow/config.tcl FORCE
	$(call input_stamp,ACS_WIDTH=$(ACS_WIDTH) $(RTL_FILES))

$(ECO_SYNTH): $(ECO_OUT)/synth/inputs.sha256
	$(call run_stage,synth,STAGE_DIR=$(@D) RTL_FILES="$(ECO_RTL_FILES)" ACS_WIDTH=$(ACS_WIDTH) $(YOSYS) -c flow/synth.tcl)
	@grep -E "Chip area|cells$$" $(@D)/cells.rpt | sed 's/^ */  /'

# The registers whose cones differ in function between the release's synthesis and the patched one
$(ECO_PATCH): $(SYNTH_NETLIST) $(ECO_SYNTH) eco/cone_diff.py
	@mkdir -p $(@D)
	$(call run_stage,cone_diff,$(PYTHON) eco/cone_diff.py $(SYNTH_NETLIST) $(ECO_SYNTH) $(addprefix --scope ,$(ECO_SCOPE)) --prefix eco_ring_ --liberty $(CELL_LIBERTY) --patch $@ --report $(@D)/cone_diff.rpt)
	@grep -E "^cone_diff:" $(@D)/cone_diff.log | sed 's/^/  /'

# The patch placed and routed on the release's final database, with fill, extraction and GDS
$(ECO_FINAL_DIR)/inputs.sha256: $(FINAL_ODB) $(ECO_PATCH) $(SCAN_DEFINITION) eco/func_eco.tcl eco/func_eco_finish.tcl flow/scan_chains.tcl flow/stream.py $(SRAM_ANTENNA_LEFS) $(BACKEND_COMMON) FORCE
	$(call input_stamp,eco_func)

$(ECO_FINAL_ODB): $(ECO_FINAL_DIR)/inputs.sha256
	$(call run_stage,eco_func,BASE_DIR=$(FINAL_DIR) ECO_PATCH=$(ECO_PATCH) SCAN_CHAINS=$(SCAN_DEFINITION) $(BACKEND_RUN) eco/func_eco.tcl)
	@grep "^eco_func:" $(@D)/eco_func.log | grep -v " moved from " | sed "s/^/  /"

$(ECO_FINAL_GDS): $(ECO_FINAL_ODB)
	$(call run_stage,stream,DESIGN_NAME=vitrel_dem DEF_FILE=$(<D)/vitrel_dem.def GDS_FILE=$@ LEF_FILES="$(KIT_LEFS) $(SRAM_ANTENNA_LEFS)" CELL_GDS="$(KIT_GDS)" KLAYOUT_TECH=$(KLAYOUT_TECH) $(PYTHON_EXE) flow/stream.py)

# Hand-off views of the ECO'd layout
ECO_HANDOFF_WORK := $(ECO_OUT)/handoff_work
ECO_HANDOFF_DIR := $(ECO_OUT)/handoff
ECO_HANDOFF_SDC := $(foreach mode,$(MODES),$(ECO_HANDOFF_WORK)/vitrel_dem_$(mode).sdc)
ECO_TIMING_VIEWS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(ECO_HANDOFF_WORK)/vitrel_dem_$(mode)_$(corner).lib))
ECO_SCAN_DEFINITION := $(ECO_HANDOFF_WORK)/vitrel_dem_scan_chains.txt
ECO_CHECK_DIR := $(ECO_OUT)/checks

.PHONY: eco-handoff eco-views-update check-routed-eco check-scan-routed-eco reset-x-eco

$(ECO_HANDOFF_WORK)/vitrel_dem_%.sdc: $(ECO_FINAL_GDS) $(SRAM_VIEWS) flow/views.tcl flow/config.tcl flow/report.tcl flow/backend.tcl constraints/vitrel_dem_%.sdc
	@mkdir -p $(@D)
	$(call run_stage,sdc_$*,FINAL_DIR=$(ECO_FINAL_DIR) VIEW=sdc VIEW_MODE=$* $(OPENROAD_RUN) flow/views.tcl)
	$(call run_stage,sdc_check_$*,FINAL_DIR=$(ECO_FINAL_DIR) VIEW=sdc_check VIEW_MODE=$* VIEWS_DIR=$(FLOW_VIEWS) STAGE_DIR=$(@D) $(STA) -exit -no_init -no_splash flow/views.tcl)
	@grep -E "^views: (wrote|same|source|readback|.*reads back)" $(@D)/sdc_$*.log $(@D)/sdc_check_$*.log | sed 's/^[^:]*:/  /'

# Timing views with the TS ports' arcs taken from the model constraints of each mode
MODEL_SDC_FUNC := constraints/vitrel_dem_models_func.sdc
MODEL_SDC_SHIFT := constraints/vitrel_dem_models_shift.sdc

$(ECO_HANDOFF_WORK)/vitrel_dem_%.lib: $(ECO_HANDOFF_SDC) flow/views.tcl $(MODEL_SDC_FUNC) $(MODEL_SDC_SHIFT)
	$(call run_stage,$*,FINAL_DIR=$(ECO_FINAL_DIR) VIEW=liberty VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(patsubst $(word 1,$(subst _, ,$*))_%,%,$*) MODEL_SDC=$(if $(filter func_%,$*),$(MODEL_SDC_FUNC),$(MODEL_SDC_SHIFT)) $(OPENROAD_RUN) flow/views.tcl)

$(ECO_SCAN_DEFINITION): $(ECO_FINAL_GDS) $(SCAN_DEFINITION) flow/scan_trace.tcl flow/config.tcl
	@mkdir -p $(@D)
	$(call run_stage,scan_trace,INPUT_ODB=$(ECO_FINAL_ODB) PLACED_CHAINS=$(SCAN_DEFINITION) SCAN_CHAIN_FILE=$@ $(OPENROAD_RUN) flow/scan_trace.tcl)
	@grep "^scan:" $(@D)/scan_trace.log | sed 's/^/  /'

eco-handoff: $(ECO_FINAL_GDS) $(ECO_TIMING_VIEWS) $(ECO_HANDOFF_SDC) $(ECO_SCAN_DEFINITION)
	@rm -rf $(ECO_HANDOFF_DIR) && mkdir -p $(ECO_HANDOFF_DIR)
	cp $(ECO_FINAL_DIR)/vitrel_dem.gds $(ECO_FINAL_DIR)/vitrel_dem.lef $(ECO_FINAL_DIR)/vitrel_dem.v $(ECO_HANDOFF_DIR)/
	cp $(foreach corner,$(CORNERS),$(ECO_FINAL_DIR)/vitrel_dem_$(corner).spef) $(ECO_HANDOFF_DIR)/
	cp $(ECO_TIMING_VIEWS) $(ECO_HANDOFF_SDC) $(ECO_SCAN_DEFINITION) $(ECO_HANDOFF_DIR)/
	@ls -l $(ECO_HANDOFF_DIR) | tail -n +2 | awk '{printf "  %-40s %12d\n", $$9, $$5}'

# Refresh the committed views of release 1.2 from the ECO's hand-off
eco-views-update: eco-handoff
	cp $(addprefix $(ECO_HANDOFF_DIR)/,$(COMMITTED_VIEWS)) views/release-1.2/
	@echo "eco-views-update: copied $(words $(COMMITTED_VIEWS)) views from $(ECO_FINAL_DIR) into views/release-1.2/"

# Hold the ECO'd layout to the clock and hold-buffer targets
check-routed-eco: $(ECO_FINAL_GDS)
	@echo "== check-routed-eco"
	@mkdir -p $(ECO_CHECK_DIR)
	@status=0; \
	for mode in $(MODES); do for corner in $(CORNERS); do \
	    CHECK_ODB=$(ECO_FINAL_ODB) CHECK_SPEF=$(ECO_FINAL_DIR)/vitrel_dem_$$corner.spef CHECK_CORNER=$$corner CHECK_MODE=$$mode \
	    CHECK_REPORT=$(ECO_CHECK_DIR)/clocks_$${mode}_$$corner.rpt VIEWS_DIR=$(FLOW_VIEWS) \
	    $(OPENROAD) -exit -no_init -no_splash scripts/clock_report.tcl > $(ECO_CHECK_DIR)/clocks_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -E "^(clock_report|ok|FAIL)" $(ECO_CHECK_DIR)/clocks_$${mode}_$$corner.log; \
	done; done; \
	CHECK_ODB=$(ECO_FINAL_ODB) HOLD_LIST=$(ECO_FINAL_DIR)/hold_buffers.txt CHECK_REPORT=$(ECO_CHECK_DIR)/hold_share.rpt \
	    $(OPENROAD) -exit -no_init -no_splash scripts/hold_share.tcl > $(ECO_CHECK_DIR)/hold_share.log 2>&1 || status=1; \
	grep -E "^(hold_share|ok|FAIL)" $(ECO_CHECK_DIR)/hold_share.log; \
	exit $$status

# Shift a pattern through every chain of the ECO'd netlist
check-scan-routed-eco: $(ECO_FINAL_GDS) $(ECO_SCAN_DEFINITION)
	$(PYTHON) scripts/scan_shift_check.py $(ECO_FINAL_DIR)/vitrel_dem.v $(ECO_SCAN_DEFINITION) --work $(ECO_OUT)/scan_check_routed

# Check that no control output of the patched RTL is unknown after reset
reset-x-eco: $(ECO_DESIGN)
	bash tests/reset_x/run.sh $(ECO_SRC)

# Time each model of release 1.2 against the flat timing of its layout, one mode and corner a session, four at once
CHECK_MODELS_DIR := $(ECO_OUT)/check_models
CHECK_MODELS_RUN = CHECK_DIR=$(CHECK_MODELS_DIR) FINAL_DIR=$(ECO_FINAL_DIR) MODEL_DIR=$(ECO_HANDOFF_WORK) VIEWS_DIR=$(FLOW_VIEWS)

.PHONY: check-models check-models-fault

check-models: $(ECO_TIMING_VIEWS) $(SRAM_VIEWS)
	@echo "== check-models"
	@rm -rf $(CHECK_MODELS_DIR) && mkdir -p $(CHECK_MODELS_DIR)
	@status=0; \
	for mode in $(MODES); do for corner in $(CORNERS); do echo "$$mode $$corner"; done; done | \
	    $(CHECK_MODELS_RUN) xargs -P 4 -n 2 sh -c 'CHECK_STEP=flat CHECK_MODE=$$0 CHECK_CORNER=$$1 $(STA) -exit -no_init -no_splash scripts/check_models.tcl > $$CHECK_DIR/flat_$$0_$$1.log 2>&1 && CHECK_STEP=model CHECK_MODE=$$0 CHECK_CORNER=$$1 $(STA) -exit -no_init -no_splash scripts/check_models.tcl > $$CHECK_DIR/model_$$0_$$1.log 2>&1' || status=1; \
	grep -h "^check_models" $(CHECK_MODELS_DIR)/*.log; \
	$(CHECK_MODELS_RUN) CHECK_STEP=compare $(STA) -exit -no_init -no_splash scripts/check_models.tcl || status=1; \
	exit $$status

# The model check on a copy of the models without the TS_SYNC arc, which must fail
check-models-fault: $(ECO_TIMING_VIEWS) $(SRAM_VIEWS)
	VIEWS_DIR=$(FLOW_VIEWS) bash tests/faults/dropped_ts_arc.sh $(ECO_FINAL_DIR) $(ECO_HANDOFF_WORK) $(ECO_OUT)/check_models_fault

# Build the base and release 1.2's ECO and views, run its whole sign-off and the project's own checks on its layout,
# and fail if any failed
ECO_SIGNOFF_CONFIG := signoff/vitrel_dem-eco.toml
ECO_SIGNOFF_OUT := build/signoff/vitrel_dem-eco
.PHONY: signoff-eco
signoff-eco: eco-handoff
	@status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_ARGS) > $(ECO_OUT)/signoff_run.log 2>&1 || status=1; \
	tail -n 40 $(ECO_OUT)/signoff_run.log; \
	for check in check-floorplan check-power-sources check-routed-eco check-scan-routed-eco reset-x-eco check-models; do \
	    $(MAKE) --no-print-directory $$check || { echo "FAIL  $$check"; status=1; }; \
	done; \
	exit $$status
