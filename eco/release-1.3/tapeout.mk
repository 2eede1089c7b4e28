# Vitrel-DEM tape-out ECO of release 1.3

ECO2_OUT := build/eco2
ECO2_SRC := $(ECO2_OUT)/src
ECO2_PATCHES := $(sort $(wildcard eco/release-1.3/*.patch))
ECO2_DESIGN := $(ECO2_OUT)/design.json
# The tape-out ECO writes release 1.3's layout into ECO2_TAPEOUT_DIR; the antenna ECO of release 1.3.2
# (eco/release-1.3.2/antenna.mk) makes the final layout from it, which every later step reads
ECO2_TAPEOUT_DIR := $(ECO2_OUT)/tapeout
ECO2_TAPEOUT_ODB := $(ECO2_TAPEOUT_DIR)/vitrel_dem.odb
ECO2_TAPEOUT_GDS := $(ECO2_TAPEOUT_DIR)/vitrel_dem.gds
ECO2_FINAL_DIR := $(ECO2_OUT)/final
ECO2_FINAL_ODB := $(ECO2_FINAL_DIR)/vitrel_dem.odb
ECO2_FINAL_GDS := $(ECO2_FINAL_DIR)/vitrel_dem.gds
ECO2_VIEWS := $(ECO2_OUT)/views
ECO2_SRAM_VIEWS := $(foreach master,$(SRAM_MASTERS),$(ECO2_VIEWS)/$(master).lib)

# Slew target of the buffered SRAM inputs at every corner, derived in the specification's "SRAM input drivers"
SRAM_INPUT_SLEW := 0.10

.PHONY: eco2-source eco2-tapeout eco2-handoff eco2-views-update check-routed-eco2 check-scan-routed-eco2 reset-x-eco2 \
    check-models-eco2 check-spares check-spares-fault rerouted-nets-fault check-function-eco2 sram-report signoff-eco2

eco2-source: $(ECO2_DESIGN)
eco2-tapeout: $(ECO2_TAPEOUT_GDS)

# Copy the release's RTL and bench, apply release 1.2's patches and then this release's, in name order
$(ECO2_DESIGN): $(ECO_PATCHES) $(ECO2_PATCHES) design.json $(RTL_FILES) $(wildcard tb/*.sv) eco/release-1.3/tapeout.mk
	@rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r rtl tb design.json $(ECO2_SRC)/
	@for patch_file in $(ECO_PATCHES) $(ECO2_PATCHES); do \
	    echo "eco2-source: applying $$patch_file"; \
	    patch --quiet --no-backup-if-mismatch -p1 -d $(ECO2_SRC) < $$patch_file || exit 1; \
	done
	$(PYTHON) -c "import json,sys; d=json.load(open('$(ECO2_SRC)/design.json')); fix=lambda p: '$(ECO2_SRC)/'+p if p.split('/')[0] in ('rtl','tb') else p; d['files']=[fix(p) for p in d['files']]; d['bench']['files']=[fix(p) for p in d['bench']['files']]; json.dump(d,open('$@','w'),indent=2)"
	@echo "eco2-source: $@ written"

# SRAM views with the driver target as the slew limit of every buffered input
# The kit limits the address pins to 0.04 ns and leaves din0, csb0 and csb1 at its 0.5 ns default. The tied wmask0
# pins keep their 0.04 ns.
$(ECO2_VIEWS)/%.lib: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/%_TT_1p8V_25C.lib eco/release-1.3/tapeout.mk
	@mkdir -p $(@D)
	sed -e '/bus(addr[01])/,/pin(/ s/max_transition *: *0\.04 *;/max_transition : $(SRAM_INPUT_SLEW) ;/' \
	    -e '/bus(din0)\|pin(csb[01])/,/capacitance/ { /capacitance/ a\        max_transition : $(SRAM_INPUT_SLEW) ;' -e '}' $< > $@
	@echo "  $(notdir $@): $$(grep -c 'max_transition : $(SRAM_INPUT_SLEW) ;' $@) buffered inputs held to $(SRAM_INPUT_SLEW) ns"

# The buffers and spares placed and routed on release 1.2's final database, with fill, extraction and GDS
$(ECO2_TAPEOUT_DIR)/inputs.sha256: $(ECO_FINAL_ODB) $(ECO2_SRAM_VIEWS) eco/release-1.3/tapeout_eco.tcl eco/release-1.3/rerouted_nets.py flow/scan_chains.tcl flow/stream.py $(SRAM_ANTENNA_LEFS) $(BACKEND_COMMON) FORCE
	$(call input_stamp,eco_tapeout)

$(ECO2_TAPEOUT_ODB): $(ECO2_TAPEOUT_DIR)/inputs.sha256
	$(call run_stage,eco_tapeout,BASE_DIR=$(ECO_FINAL_DIR) THREADS=$(BACKEND_THREADS) QT_QPA_PLATFORM=offscreen VIEWS_DIR=$(ECO2_VIEWS) STAGE_DIR=$(@D) $(OPENROAD) -exit -no_init -no_splash eco/release-1.3/tapeout_eco.tcl)
	@grep "^eco_tapeout:" $(@D)/eco_tapeout.log | sed "s/^/  /"
	$(call run_stage,rerouted_nets,$(PYTHON) eco/release-1.3/rerouted_nets.py $(ECO_FINAL_DIR)/vitrel_dem.def $(@D)/vitrel_dem.def --released $(@D)/released_nets.txt --report $(@D)/rerouted_nets.rpt)
	@grep "^rerouted_nets:" $(@D)/rerouted_nets.log | grep -v "rerouted_nets: reading" | sed "s/^/  /"

$(ECO2_TAPEOUT_GDS): $(ECO2_TAPEOUT_ODB)
	$(call run_stage,stream,DESIGN_NAME=vitrel_dem DEF_FILE=$(<D)/vitrel_dem.def GDS_FILE=$@ LEF_FILES="$(KIT_LEFS) $(SRAM_ANTENNA_LEFS)" CELL_GDS="$(KIT_GDS)" KLAYOUT_TECH=$(KLAYOUT_TECH) $(PYTHON_EXE) flow/stream.py)

# Hand-off views of release 1.3's layout, one mode and corner a session; the scan chains, which the antenna ECO
# leaves as they are, are traced on the final layout that release 1.3.1's hand-off also reads
ECO2_HANDOFF_WORK := $(ECO2_OUT)/handoff_work
ECO2_HANDOFF_DIR := $(ECO2_OUT)/handoff
ECO2_HANDOFF_SDC := $(foreach mode,$(MODES),$(ECO2_HANDOFF_WORK)/vitrel_dem_$(mode).sdc)
ECO2_TIMING_VIEWS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(ECO2_HANDOFF_WORK)/vitrel_dem_$(mode)_$(corner).lib))
ECO2_SCAN_DEFINITION := $(ECO2_HANDOFF_WORK)/vitrel_dem_scan_chains.txt
ECO2_CHECK_DIR := $(ECO2_OUT)/checks

$(ECO2_HANDOFF_WORK)/vitrel_dem_%.sdc: $(ECO2_TAPEOUT_GDS) $(SRAM_VIEWS) flow/views.tcl flow/config.tcl flow/report.tcl flow/backend.tcl constraints/vitrel_dem_%.sdc
	@mkdir -p $(@D)
	$(call run_stage,sdc_$*,FINAL_DIR=$(ECO2_TAPEOUT_DIR) VIEW=sdc VIEW_MODE=$* $(OPENROAD_RUN) flow/views.tcl)
	$(call run_stage,sdc_check_$*,FINAL_DIR=$(ECO2_TAPEOUT_DIR) VIEW=sdc_check VIEW_MODE=$* VIEWS_DIR=$(FLOW_VIEWS) STAGE_DIR=$(@D) $(STA) -exit -no_init -no_splash flow/views.tcl)
	@grep -E "^views: (wrote|same|source|readback|.*reads back)" $(@D)/sdc_$*.log $(@D)/sdc_check_$*.log | sed 's/^[^:]*:/  /'

$(ECO2_HANDOFF_WORK)/vitrel_dem_%.lib: $(ECO2_HANDOFF_SDC) flow/views.tcl $(MODEL_SDC_FUNC) $(MODEL_SDC_SHIFT)
	$(call run_stage,$*,FINAL_DIR=$(ECO2_TAPEOUT_DIR) VIEW=liberty VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(patsubst $(word 1,$(subst _, ,$*))_%,%,$*) MODEL_SDC=$(if $(filter func_%,$*),$(MODEL_SDC_FUNC),$(MODEL_SDC_SHIFT)) $(OPENROAD_RUN) flow/views.tcl)

$(ECO2_SCAN_DEFINITION): $(ECO2_FINAL_GDS) $(SCAN_DEFINITION) flow/scan_trace.tcl flow/config.tcl
	@mkdir -p $(@D)
	$(call run_stage,scan_trace,INPUT_ODB=$(ECO2_FINAL_ODB) PLACED_CHAINS=$(SCAN_DEFINITION) SCAN_CHAIN_FILE=$@ $(OPENROAD_RUN) flow/scan_trace.tcl)
	@grep "^scan:" $(@D)/scan_trace.log | sed 's/^/  /'

eco2-handoff: $(ECO2_TAPEOUT_GDS) $(ECO2_TIMING_VIEWS) $(ECO2_HANDOFF_SDC) $(ECO2_SCAN_DEFINITION)
	@rm -rf $(ECO2_HANDOFF_DIR) && mkdir -p $(ECO2_HANDOFF_DIR)
	cp $(ECO2_TAPEOUT_DIR)/vitrel_dem.gds $(ECO2_TAPEOUT_DIR)/vitrel_dem.lef $(ECO2_TAPEOUT_DIR)/vitrel_dem.v $(ECO2_HANDOFF_DIR)/
	cp $(foreach corner,$(CORNERS),$(ECO2_TAPEOUT_DIR)/vitrel_dem_$(corner).spef) $(ECO2_HANDOFF_DIR)/
	cp $(ECO2_TIMING_VIEWS) $(ECO2_HANDOFF_SDC) $(ECO2_SCAN_DEFINITION) $(ECO2_HANDOFF_DIR)/
	@ls -l $(ECO2_HANDOFF_DIR) | tail -n +2 | awk '{printf "  %-40s %12d\n", $$9, $$5}'

# Refresh the committed views of release 1.3 from the ECO's hand-off
eco2-views-update: eco2-handoff
	cp $(addprefix $(ECO2_HANDOFF_DIR)/,$(COMMITTED_VIEWS)) views/release-1.3/
	@echo "eco2-views-update: copied $(words $(COMMITTED_VIEWS)) views from $(ECO2_TAPEOUT_DIR) into views/release-1.3/"

# SRAM input slews, clock pin slews and SRAM setup and hold of a final layout, for the run record
SRAM_REPORT_DIR ?= $(ECO2_OUT)/sram_report
SRAM_REPORT_FINAL ?= $(ECO2_FINAL_DIR)
SRAM_REPORT_SDC ?=
sram-report:
	@mkdir -p $(SRAM_REPORT_DIR)
	@for mode in $(MODES); do for corner in $(CORNERS); do \
	    FINAL_DIR=$(SRAM_REPORT_FINAL) REPORT_MODE=$$mode REPORT_CORNER=$$corner VIEWS_DIR=$(ECO2_VIEWS) SRAM_INPUT_SLEW=$(SRAM_INPUT_SLEW) \
	    EXTRA_SDC=$(SRAM_REPORT_SDC) \
	    $(STA) -exit -no_init -no_splash eco/release-1.3/sram_report.tcl > $(SRAM_REPORT_DIR)/$${mode}_$$corner.log 2>&1 || exit 1; \
	    grep "^sram_report:" $(SRAM_REPORT_DIR)/$${mode}_$$corner.log; \
	done; done

# Hold the new layout to the clock and hold-buffer targets
check-routed-eco2: $(ECO2_FINAL_GDS)
	@echo "== check-routed-eco2"
	@mkdir -p $(ECO2_CHECK_DIR)
	@status=0; \
	for mode in $(MODES); do for corner in $(CORNERS); do \
	    CHECK_ODB=$(ECO2_FINAL_ODB) CHECK_SPEF=$(ECO2_FINAL_DIR)/vitrel_dem_$$corner.spef CHECK_CORNER=$$corner CHECK_MODE=$$mode \
	    CHECK_REPORT=$(ECO2_CHECK_DIR)/clocks_$${mode}_$$corner.rpt VIEWS_DIR=$(FLOW_VIEWS) \
	    $(OPENROAD) -exit -no_init -no_splash scripts/clock_report.tcl > $(ECO2_CHECK_DIR)/clocks_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -E "^(clock_report|ok|FAIL)" $(ECO2_CHECK_DIR)/clocks_$${mode}_$$corner.log; \
	done; done; \
	CHECK_ODB=$(ECO2_FINAL_ODB) HOLD_LIST=$(ECO2_FINAL_DIR)/hold_buffers.txt CHECK_REPORT=$(ECO2_CHECK_DIR)/hold_share.rpt \
	    $(OPENROAD) -exit -no_init -no_splash scripts/hold_share.tcl > $(ECO2_CHECK_DIR)/hold_share.log 2>&1 || status=1; \
	grep -E "^(hold_share|ok|FAIL)" $(ECO2_CHECK_DIR)/hold_share.log; \
	exit $$status

# Shift a pattern through every chain of the new netlist
check-scan-routed-eco2: $(ECO2_FINAL_GDS) $(ECO2_SCAN_DEFINITION)
	$(PYTHON) scripts/scan_shift_check.py $(ECO2_FINAL_DIR)/vitrel_dem.v $(ECO2_SCAN_DEFINITION) --work $(ECO2_OUT)/scan_check_routed

# Check that no control output of this release's RTL is unknown after reset
reset-x-eco2: $(ECO2_DESIGN)
	bash tests/reset_x/run.sh $(ECO2_SRC)

# Hold every functional register to the spare plan's reach and the groups to its count
SPARE_MAX_DISTANCE := 200
SPARE_MAX_CHANNEL_DISTANCE := 450
SPARE_MIN_GROUPS := 45
check-spares: $(ECO2_FINAL_GDS)
	@echo "== check-spares"
	@mkdir -p $(ECO2_CHECK_DIR)
	@CHECK_ODB=$(ECO2_FINAL_ODB) CHECK_REPORT=$(ECO2_CHECK_DIR)/spares.rpt SPARE_MAX_DISTANCE=$(SPARE_MAX_DISTANCE) \
	    SPARE_MAX_CHANNEL_DISTANCE=$(SPARE_MAX_CHANNEL_DISTANCE) SPARE_MIN_GROUPS=$(SPARE_MIN_GROUPS) \
	    timeout 1800 $(OPENROAD) -exit -no_init -no_splash scripts/check_spares.tcl 2>&1 | \
	    grep -v "^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components\|LEFPARS"; exit $${PIPESTATUS[0]}

# The rerouted-net comparison on small DEF files, which must find nothing, one net, and a fault
rerouted-nets-fault:
	bash tests/faults/rerouted_nets.sh

# The spare rules of the scan, clock, hold-closure and spare cell checks on good and bad copies of release 1.1's layout
SPARE_FAULT_DIR := $(FLOW_OUT)/spare_faults
check-spares-fault: $(FINAL_GDS) $(SRAM_VIEWS)
	bash tests/faults/spare_groups.sh $(FINAL_ODB) $(SPARE_FAULT_DIR)/groups
	VIEWS_DIR=$(FLOW_VIEWS) bash tests/faults/spare_clock.sh $(FINAL_DIR) $(SPARE_FAULT_DIR)/clock
	bash tests/faults/spare_scan.sh $(FINAL_DIR)/vitrel_dem.v views/release-1.1/vitrel_dem_scan_chains.txt $(SPARE_FAULT_DIR)/scan

# Time each model of release 1.3 against the flat timing of its layout, one mode and corner a session, four at once
CHECK_MODELS2_DIR := $(ECO2_OUT)/check_models
CHECK_MODELS2_RUN = CHECK_DIR=$(CHECK_MODELS2_DIR) FINAL_DIR=$(ECO2_TAPEOUT_DIR) MODEL_DIR=$(ECO2_HANDOFF_WORK) VIEWS_DIR=$(FLOW_VIEWS)

check-models-eco2: $(ECO2_TIMING_VIEWS) $(SRAM_VIEWS)
	@echo "== check-models-eco2"
	@rm -rf $(CHECK_MODELS2_DIR) && mkdir -p $(CHECK_MODELS2_DIR)
	@status=0; \
	for mode in $(MODES); do for corner in $(CORNERS); do echo "$$mode $$corner"; done; done | \
	    $(CHECK_MODELS2_RUN) xargs -P 4 -n 2 sh -c 'CHECK_STEP=flat CHECK_MODE=$$0 CHECK_CORNER=$$1 $(STA) -exit -no_init -no_splash scripts/check_models.tcl > $$CHECK_DIR/flat_$$0_$$1.log 2>&1 && CHECK_STEP=model CHECK_MODE=$$0 CHECK_CORNER=$$1 $(STA) -exit -no_init -no_splash scripts/check_models.tcl > $$CHECK_DIR/model_$$0_$$1.log 2>&1' || status=1; \
	grep -h "^check_models" $(CHECK_MODELS2_DIR)/*.log; \
	$(CHECK_MODELS2_RUN) CHECK_STEP=compare $(STA) -exit -no_init -no_splash scripts/check_models.tcl || status=1; \
	exit $$status

# Check this release's RTL and bench with the sign-off tool, with coverage and mutants
ECO2_SIGNOFF_CONFIG := signoff/vitrel_dem-eco2.toml
check-function-eco2: eco2-source $(ECO2_SRAM_VIEWS)
	signoff run $(ECO2_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function-eco2

# Build the base, both ECOs and release 1.3's views, run its whole sign-off as released and the project's own checks
# on its layout, and fail if any failed
ECO2_SIGNOFF_OUT := build/signoff/vitrel_dem-eco2
signoff-eco2: eco2-handoff eco2-source
	@status=0; \
	signoff run $(ECO2_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(ECO2_SIGNOFF_OUT) $(SIGNOFF_ARGS) > $(ECO2_OUT)/signoff_run.log 2>&1 || status=1; \
	tail -n 40 $(ECO2_OUT)/signoff_run.log; \
	for check in check-floorplan check-power-sources check-routed-eco2 check-scan-routed-eco2 reset-x-eco2 check-models-eco2 check-spares; do \
	    $(MAKE) --no-print-directory $$check || { echo "FAIL  $$check"; status=1; }; \
	done; \
	exit $$status
