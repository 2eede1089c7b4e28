# Vitrel-DEM release 1.3.1

# Release 1.3's layout, signed off and handed off with the SRAM corner derate
SRAM_DERATE_SDC := constraints/vitrel_dem_sram_derate.sdc
R131_OUT := build/release-1.3.1
R131_HANDOFF_WORK := $(R131_OUT)/handoff_work
R131_HANDOFF_DIR := $(R131_OUT)/handoff
R131_HANDOFF_SDC := $(foreach mode,$(MODES),$(R131_HANDOFF_WORK)/vitrel_dem_$(mode).sdc)
R131_TIMING_VIEWS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(R131_HANDOFF_WORK)/vitrel_dem_$(mode)_$(corner).lib))
R131_SIGNOFF_CONFIG := signoff/vitrel_dem-eco2-sram.toml
R131_SIGNOFF_OUT := build/signoff/vitrel_dem-eco2-sram

.PHONY: sram-handoff sram-views-update check-models-sram sram-corners sram-corners-fault sram-report-derated hold-closure-eco2 \
    unit-extent trace-rerouted handoff-checksums metal-only-qualify signoff-sram

# Write each mode's constraints with the derate read after them, and check them read back
$(R131_HANDOFF_WORK)/vitrel_dem_%.sdc: $(ECO2_FINAL_GDS) $(SRAM_VIEWS) flow/views.tcl flow/config.tcl flow/report.tcl flow/backend.tcl \
    constraints/vitrel_dem_%.sdc $(SRAM_DERATE_SDC)
	@mkdir -p $(@D)
	$(call run_stage,sdc_$*,FINAL_DIR=$(ECO2_FINAL_DIR) EXTRA_SDC=$(SRAM_DERATE_SDC) VIEW=sdc VIEW_MODE=$* $(OPENROAD_RUN) flow/views.tcl)
	$(call run_stage,sdc_check_$*,FINAL_DIR=$(ECO2_FINAL_DIR) VIEW=sdc_check VIEW_MODE=$* VIEWS_DIR=$(FLOW_VIEWS) STAGE_DIR=$(@D) $(STA) -exit -no_init -no_splash flow/views.tcl)
	@grep -E "^views: (wrote|same|source|readback|.*reads back)" $(@D)/sdc_$*.log $(@D)/sdc_check_$*.log | sed 's/^[^:]*:/  /'

# Write each timing model from those constraints, one mode and corner a session
$(R131_HANDOFF_WORK)/vitrel_dem_%.lib: $(R131_HANDOFF_SDC) flow/views.tcl $(MODEL_SDC_FUNC) $(MODEL_SDC_SHIFT)
	$(call run_stage,$*,FINAL_DIR=$(ECO2_FINAL_DIR) VIEW=liberty VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(patsubst $(word 1,$(subst _, ,$*))_%,%,$*) MODEL_SDC=$(if $(filter func_%,$*),$(MODEL_SDC_FUNC),$(MODEL_SDC_SHIFT)) $(OPENROAD_RUN) flow/views.tcl)

# Collect the hand-off, whose layout, netlist, SPEF and chains are release 1.3's
sram-handoff: $(ECO2_FINAL_GDS) $(R131_TIMING_VIEWS) $(R131_HANDOFF_SDC) $(ECO2_SCAN_DEFINITION)
	@rm -rf $(R131_HANDOFF_DIR) && mkdir -p $(R131_HANDOFF_DIR)
	cp $(ECO2_FINAL_DIR)/vitrel_dem.gds $(ECO2_FINAL_DIR)/vitrel_dem.lef $(ECO2_FINAL_DIR)/vitrel_dem.v $(R131_HANDOFF_DIR)/
	cp $(foreach corner,$(CORNERS),$(ECO2_FINAL_DIR)/vitrel_dem_$(corner).spef) $(R131_HANDOFF_DIR)/
	cp $(R131_TIMING_VIEWS) $(R131_HANDOFF_SDC) $(ECO2_SCAN_DEFINITION) $(R131_HANDOFF_DIR)/
	@ls -l $(R131_HANDOFF_DIR) | tail -n +2 | awk '{printf "  %-40s %12d\n", $$9, $$5}'
	@$(MAKE) --no-print-directory handoff-checksums

# Give the checksums of the layout, netlist and parasitics that the hand-off carries
# Each SPEF's *DATE line and the dates in the GDS library and structure headers change with the time of writing, so
# the SPEF checksums leave out that line and the GDS checksum is taken with those dates zeroed.
handoff-checksums:
	@mkdir -p $(R131_HANDOFF_DIR)
	@{ cd $(ECO2_FINAL_DIR) && sha256sum vitrel_dem.def vitrel_dem.v && \
	    for corner in $(CORNERS); do \
	        echo "$$(grep -v '^\*DATE ' vitrel_dem_$$corner.spef | sha256sum | cut -d' ' -f1)  vitrel_dem_$$corner.spef without *DATE"; \
	    done && \
	    echo "$$($(PYTHON) $(CURDIR)/eco/release-1.3.1/gds_checksum.py vitrel_dem.gds | cut -d' ' -f1)  vitrel_dem.gds with its dates zeroed"; } \
	    > $(R131_HANDOFF_DIR)/checksums.sha256
	@sed 's/^/  /' $(R131_HANDOFF_DIR)/checksums.sha256

# Refresh the committed views from this hand-off
sram-views-update: sram-handoff
	cp $(addprefix $(R131_HANDOFF_DIR)/,$(COMMITTED_VIEWS)) views/
	@echo "sram-views-update: copied $(words $(COMMITTED_VIEWS)) views from $(R131_HANDOFF_DIR) into views/"

# Time each new model against the flat timing of the layout, one mode and corner a session, four at once
CHECK_MODELS_SRAM_DIR := $(R131_OUT)/check_models
CHECK_MODELS_SRAM_RUN = CHECK_DIR=$(CHECK_MODELS_SRAM_DIR) FINAL_DIR=$(ECO2_FINAL_DIR) MODEL_DIR=$(R131_HANDOFF_WORK) VIEWS_DIR=$(FLOW_VIEWS)

check-models-sram: $(R131_TIMING_VIEWS) $(SRAM_VIEWS)
	@echo "== check-models-sram"
	@rm -rf $(CHECK_MODELS_SRAM_DIR) && mkdir -p $(CHECK_MODELS_SRAM_DIR)
	@status=0; \
	for mode in $(MODES); do for corner in $(CORNERS); do echo "$$mode $$corner"; done; done | \
	    $(CHECK_MODELS_SRAM_RUN) xargs -P 4 -n 2 sh -c 'CHECK_STEP=flat CHECK_MODE=$$0 CHECK_CORNER=$$1 $(STA) -exit -no_init -no_splash scripts/check_models.tcl > $$CHECK_DIR/flat_$$0_$$1.log 2>&1 && CHECK_STEP=model CHECK_MODE=$$0 CHECK_CORNER=$$1 $(STA) -exit -no_init -no_splash scripts/check_models.tcl > $$CHECK_DIR/model_$$0_$$1.log 2>&1' || status=1; \
	grep -h "^check_models" $(CHECK_MODELS_SRAM_DIR)/*.log; \
	$(CHECK_MODELS_SRAM_RUN) CHECK_STEP=compare $(STA) -exit -no_init -no_splash scripts/check_models.tcl || status=1; \
	exit $$status

# Time the SRAMs under each derate case, func mode, one corner a session, and fail if any path misses the derate that
# sign-off reads
SRAM_CORNERS_DIR ?= $(R131_OUT)/sram_corners
SRAM_CORNERS_DERATE ?= $(SRAM_DERATE_SDC)
SRAM_CORNERS_FINAL ?= $(ECO2_FINAL_DIR)
SRAM_CORNERS_GDS ?= $(ECO2_FINAL_GDS)
SRAM_CORNERS_RATIO_PATHS ?= eco/release-1.3.1/ratio_paths.txt
SRAM_CORNERS_CASES := {signed 1.10 0.90 1.0 1.0} {check10 1.10 0.90 1.10 0.90}
SRAM_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib

sram-corners: $(SRAM_CORNERS_GDS) $(ECO2_SRAM_VIEWS)
	@echo "== sram-corners, derate from $(SRAM_CORNERS_DERATE)"
	@rm -rf $(SRAM_CORNERS_DIR) && mkdir -p $(SRAM_CORNERS_DIR)
	@$(PYTHON) eco/release-1.3.1/sram_views.py $(SRAM_LIB_DIR) --report $(SRAM_CORNERS_DIR)/views.rpt \
	    --factors $(SRAM_CORNERS_DIR)/factors.tcl > $(SRAM_CORNERS_DIR)/views.log 2>&1 || { cat $(SRAM_CORNERS_DIR)/views.log; exit 1; }
	@sed 's/^/  /' $(SRAM_CORNERS_DIR)/views.rpt
	@status=0; \
	for corner in $(CORNERS) tt_025C_1v80:tt_100C_1v80; do echo "$$corner"; done | \
	    FINAL_DIR=$(SRAM_CORNERS_FINAL) VIEWS_DIR=$(ECO2_VIEWS) REPORT_MODE=func DERATE_CASES="$(SRAM_CORNERS_CASES)" \
	    SMALL_MACRO_FACTORS=$(SRAM_CORNERS_DIR)/factors.tcl RATIO_PATHS=$(SRAM_CORNERS_RATIO_PATHS) \
	    EXTRA_SDC=$(SRAM_CORNERS_DERATE) OUT_DIR=$(SRAM_CORNERS_DIR) xargs -P 4 -n 1 sh -c \
	    'corner=$${0%%:*}; cells=$${0#*:}; [ "$$cells" = "$$0" ] && cells=$$corner; zero=0; [ "$$corner" = ss_100C_1v60 ] && zero=1; \
	    REPORT_CORNER=$$corner CELL_CORNER=$$cells ZERO_SLACK=$$zero REPORT_FILE=$$OUT_DIR/func_$$cells.txt \
	    $(STA) -exit -no_init -no_splash -threads 2 eco/release-1.3.1/sram_corners.tcl > $$OUT_DIR/func_$$cells.log 2>&1' || status=1; \
	grep -h "^sram_corners: \(FAIL\|ok\|named\|.*reaches zero\)" $(SRAM_CORNERS_DIR)/*.log | sed 's/^/  /'; \
	for corner in $(CORNERS) tt_100C_1v80; do \
	    grep -q "^end$$" $(SRAM_CORNERS_DIR)/func_$$corner.txt 2>/dev/null || { echo "sram_corners: FAIL no complete report at $$corner"; status=1; }; \
	done; \
	exit $$status

# The same on a derate that the read paths can't meet, which must fail
sram-corners-fault:
	@mkdir -p $(R131_OUT)
	@sed 's/-late -cell_delay 2\.05/-late -cell_delay 16.3/' $(SRAM_DERATE_SDC) > $(R131_OUT)/sram_derate_fault.sdc
	@if $(MAKE) --no-print-directory sram-corners SRAM_CORNERS_DERATE=$(R131_OUT)/sram_derate_fault.sdc \
	    SRAM_CORNERS_DIR=$(R131_OUT)/sram_corners_fault > $(R131_OUT)/sram_corners_fault.log 2>&1; then \
	    echo "FAIL  sram-corners-fault: the check passed a derate of 16.3 on clock-to-dout"; exit 1; \
	else \
	    grep "sram_corners: FAIL" $(R131_OUT)/sram_corners_fault.log | sed 's/^/  /'; \
	    echo "ok    sram-corners-fault: the check failed as it must"; \
	fi

# SRAM input slews and the setup and hold into the SRAMs of release 1.3's layout under the SRAM corner derate
sram-report-derated: $(ECO2_FINAL_GDS) $(ECO2_SRAM_VIEWS)
	$(MAKE) --no-print-directory sram-report SRAM_REPORT_SDC=$(SRAM_DERATE_SDC) SRAM_REPORT_DIR=$(R131_OUT)/sram_report

# Hold figures of release 1.3's layout under this release's constraints, for the hold closure notes
hold-closure-eco2: $(ECO2_FINAL_GDS) $(ECO2_SRAM_VIEWS)
	$(MAKE) --no-print-directory hold-closure HOLD_FINAL=$(ECO2_FINAL_DIR) HOLD_DIR=$(R131_OUT)/hold_closure \
	    HOLD_VIEWS=$(ECO2_VIEWS) EXTRA_SDC=$(SRAM_DERATE_SDC)

# Placed extent of each unit, the worst setup path and a picture of them, for the run record
# The picture needs the GUI, which runs offscreen here, and returns status 0 whatever the script gives; the script
# raises an error after its FAIL line so that the status comes through.
UNIT_EXTENT_DIR ?= $(R131_OUT)/unit_extent
unit-extent: $(ECO2_FINAL_GDS) $(ECO2_SRAM_VIEWS)
	@mkdir -p $(UNIT_EXTENT_DIR)
	@QT_QPA_PLATFORM=offscreen FINAL_DIR=$(ECO2_FINAL_DIR) REPORT_DIR=$(UNIT_EXTENT_DIR) VIEWS_DIR=$(ECO2_VIEWS) \
	    $(OPENROAD) -threads 4 -gui -exit -no_init -no_splash scripts/unit_extent.tcl > $(UNIT_EXTENT_DIR)/unit_extent.log 2>&1; \
	status=$$?; \
	grep "^unit_extent:" $(UNIT_EXTENT_DIR)/unit_extent.log | grep -v "path cell"; \
	exit $$status

# Trace the nets that the tape-out ECO's router moved without release, with both layouts timed at ss and ff
TRACE_REROUTED_DIR ?= $(R131_OUT)/trace_rerouted
trace-rerouted: $(ECO_FINAL_GDS) $(ECO2_TAPEOUT_GDS) $(ECO2_SRAM_VIEWS)
	@echo "== trace-rerouted"
	@rm -rf $(TRACE_REROUTED_DIR) && mkdir -p $(TRACE_REROUTED_DIR)
	@printf '%s\n' "before $(ECO_FINAL_DIR) ss_100C_1v60 max setup" "after $(ECO2_TAPEOUT_DIR) ss_100C_1v60 max setup" \
	    "before $(ECO_FINAL_DIR) ff_n40C_1v95 min hold" "after $(ECO2_TAPEOUT_DIR) ff_n40C_1v95 min hold" | \
	    TRACE_MODE=func TRACE_DIR=$(TRACE_REROUTED_DIR) VIEWS_DIR=$(ECO2_VIEWS) xargs -P 2 -L 1 sh -c \
	    'FINAL_DIR=$$1 TRACE_CORNER=$$2 TRACE_SIDE=$$3 TRACE_OUTPUT=$$TRACE_DIR/$${0}_$$4.tsv \
	    $(STA) -exit -no_init -no_splash eco/release-1.3/trace_rerouted.tcl > $$TRACE_DIR/$${0}_$$4.log 2>&1 || \
	    { grep "FAIL" $$TRACE_DIR/$${0}_$$4.log; echo "trace_rerouted: FAIL timing of $$1 at $$2, see $$TRACE_DIR/$${0}_$$4.log"; exit 1; }'
	@cd $(TRACE_REROUTED_DIR) && grep "^trace_rerouted: worst" *.log | sed 's/^/  /'
	$(PYTHON) eco/release-1.3/trace_rerouted.py $(ECO_FINAL_DIR) $(ECO2_TAPEOUT_DIR) $(addprefix --lef ,$(KIT_LEFS)) \
	    --setup-before $(TRACE_REROUTED_DIR)/before_setup.tsv --setup-after $(TRACE_REROUTED_DIR)/after_setup.tsv \
	    --hold-before $(TRACE_REROUTED_DIR)/before_hold.tsv --hold-after $(TRACE_REROUTED_DIR)/after_hold.tsv \
	    --report $(TRACE_REROUTED_DIR)/trace_rerouted.rpt

# Build the base, both ECOs and this release's hand-off, run its whole sign-off and the project's own checks on the
# layout, the crosstalk bound last, and fail if any failed (release 1.3.2's sign-off, which make signoff ran up to
# commit 6eae008)
signoff-sram: sram-handoff eco2-source
	@status=0; \
	signoff run $(R131_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(R131_SIGNOFF_OUT) $(SIGNOFF_ARGS) > $(R131_OUT)/signoff_run.log 2>&1 || status=1; \
	tail -n 40 $(R131_OUT)/signoff_run.log; \
	for check in check-floorplan check-power-sources check-routed-eco2 check-scan-routed-eco2 reset-x-eco2 check-models-sram \
	    check-spares sram-corners antenna-gds; do \
	    $(MAKE) --no-print-directory $$check || { echo "FAIL  $$check"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory crosstalk-bound XT_SIGNOFF=$(R131_SIGNOFF_OUT) || { echo "FAIL  crosstalk-bound"; status=1; }; \
	exit $$status

# Move one spare input to its tie's high output on a scratch copy of release 1.3's layout, route it among held
# wires, check it and plant a fault for each guard; nothing here enters the layout or its views
METAL_ONLY_OUT := $(R131_OUT)/metal_only
metal-only-qualify: $(ECO2_FINAL_GDS) $(ECO2_DESIGN) $(SRAM_ANTENNA_LEFS)
	bash eco/metal-only/qualify.sh $(ECO2_FINAL_DIR) $(FLOW_VIEWS) $(METAL_ONLY_OUT)
