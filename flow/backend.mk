# Vitrel-DEM back-end stages

BACKEND_THREADS := 12
BACKEND_RUN = THREADS=$(BACKEND_THREADS) $(OPENROAD_RUN)
BACKEND_COMMON := flow/backend.tcl $(FLOW_COMMON) constraints/vitrel_dem_shift.sdc
CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
MODES := func shift

CTS_ODB := $(FLOW_OUT)/cts/vitrel_dem.odb
GRT_ODB := $(FLOW_OUT)/grt/vitrel_dem.odb
ROUTED_ODB := $(FLOW_OUT)/route/vitrel_dem.odb
ECO_ODB := $(FLOW_OUT)/eco/vitrel_dem.odb
ECO_SHIFT_ODB := $(FLOW_OUT)/eco_shift/vitrel_dem.odb
FINAL_DIR := $(FLOW_OUT)/final
FINAL_ODB := $(FINAL_DIR)/vitrel_dem.odb
FINAL_GDS := $(FINAL_DIR)/vitrel_dem.gds
TIMING_VIEWS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(FLOW_OUT)/handoff_work/vitrel_dem_$(mode)_$(corner).lib))
CHECK_DIR := $(FLOW_OUT)/checks

SRAM_ANTENNA_LEFS := $(foreach master,$(SRAM_MASTERS),$(FLOW_VIEWS)/$(master).antenna.lef)
KIT_LEFS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
KIT_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(foreach master,$(SRAM_MASTERS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(master).gds)
KLAYOUT_TECH := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
PYTHON_EXE ?= python3

.PHONY: cts grt route eco eco-shift finish views check-routed

cts: $(CTS_ODB)
grt: $(GRT_ODB)
route: $(ROUTED_ODB)
eco: $(ECO_ODB)
eco-shift: $(ECO_SHIFT_ODB)
finish: $(FINAL_ODB)
views: $(TIMING_VIEWS)

# SRAM LEFs with a gate area on every input pin, which the kit's LEFs leave out, so that antenna repair protects them
$(FLOW_VIEWS)/%.antenna.lef: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/%.lef
	@mkdir -p $(@D)
	sed '/^ *DIRECTION INPUT *;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# Clock trees with functional repair, then the shift clock balance with shift-mode hold repair
$(FLOW_OUT)/cts/inputs.sha256: $(PLACED_ODB) flow/cts.tcl flow/cts_shift.tcl $(BACKEND_COMMON) FORCE
	$(call input_stamp,cts)

$(CTS_ODB): $(FLOW_OUT)/cts/inputs.sha256
	$(call run_stage,cts,INPUT_ODB=$(PLACED_ODB) $(BACKEND_RUN) flow/cts.tcl)
	$(call run_stage,cts_shift,INPUT_ODB=$(@D)/vitrel_dem_func.odb $(BACKEND_RUN) flow/cts_shift.tcl)

# Global routing with repair and antenna diodes
$(FLOW_OUT)/grt/inputs.sha256: $(CTS_ODB) flow/route.tcl $(SRAM_ANTENNA_LEFS) $(BACKEND_COMMON) FORCE
	$(call input_stamp,grt)

$(GRT_ODB): $(FLOW_OUT)/grt/inputs.sha256
	$(call run_stage,grt,INPUT_ODB=$(CTS_ODB) ROUTE_STEP=global ANTENNA_LEFS="$(SRAM_ANTENNA_LEFS)" $(BACKEND_RUN) flow/route.tcl)
	@grep -E "^(met[1-4]|Total) +[0-9]" $(@D)/grt.log | tail -n 5 | sed "s/^/  /"

# Detailed routing
$(FLOW_OUT)/route/inputs.sha256: $(GRT_ODB) flow/route.tcl $(BACKEND_COMMON) FORCE
	$(call input_stamp,route)

$(ROUTED_ODB): $(FLOW_OUT)/route/inputs.sha256
	$(call run_stage,route,INPUT_ODB=$(GRT_ODB) ROUTE_STEP=detailed $(BACKEND_RUN) flow/route.tcl)

# ECO on the routed database: tie splits, slew repair and the last hold misses, from extracted wires
# When detailed routing stops on a pin without an access point, the stage starts again from the routed database with
# the nets around that pin rerouted too, at most three times.
$(FLOW_OUT)/eco/inputs.sha256: $(ROUTED_ODB) flow/eco.tcl flow/extract.tcl $(BACKEND_COMMON) FORCE
	$(call input_stamp,eco)

$(ECO_ODB): $(FLOW_OUT)/eco/inputs.sha256
	$(call run_stage,extract_ss,INPUT_ODB=$(ROUTED_ODB) EXTRACT_CORNER=ss_100C_1v60 SPEF_FILE=$(@D)/route_ss_100C_1v60.spef $(OPENROAD_RUN) flow/extract.tcl)
	$(call run_stage,extract_tt,INPUT_ODB=$(ROUTED_ODB) EXTRACT_CORNER=tt_025C_1v80 SPEF_FILE=$(@D)/route_tt_025C_1v80.spef $(OPENROAD_RUN) flow/extract.tcl)
	$(call run_stage,extract_ff,INPUT_ODB=$(ROUTED_ODB) EXTRACT_CORNER=ff_n40C_1v95 SPEF_FILE=$(@D)/route_ff_n40C_1v95.spef $(OPENROAD_RUN) flow/extract.tcl)
	@rm -f $(@D)/blocked_instances.txt
	@for attempt in 1 2 3; do \
	    echo "== eco, attempt $$attempt"; \
	    if INPUT_ODB=$(ROUTED_ODB) SPEF_DIR=$(@D) $(BACKEND_RUN) flow/eco.tcl > $(@D)/eco_$$attempt.log 2>&1; then \
	        cp $(@D)/eco_$$attempt.log $(@D)/eco.log; sed 's/^/  /' $(@D)/summary.rpt; exit 0; \
	    fi; \
	    tail -n 5 $(@D)/eco_$$attempt.log; \
	    grep -q "^eco: blocked pins listed" $(@D)/eco_$$attempt.log || break; \
	done; \
	rm -f $@; echo "eco failed, logs in $(@D)"; exit 1
	@grep "^eco:" $(@D)/eco.log | sed "s/^/  /"

# Shift-mode ECO on the ECO's database: the ts tree's lag and TS_CLK's own delay, from extracted wires at ss and ff
$(FLOW_OUT)/eco_shift/inputs.sha256: $(ECO_ODB) flow/eco_shift.tcl flow/extract.tcl $(BACKEND_COMMON) FORCE
	$(call input_stamp,eco_shift)

$(ECO_SHIFT_ODB): $(FLOW_OUT)/eco_shift/inputs.sha256
	$(call run_stage,extract_ss,INPUT_ODB=$(ECO_ODB) EXTRACT_CORNER=ss_100C_1v60 SPEF_FILE=$(@D)/eco_ss_100C_1v60.spef $(OPENROAD_RUN) flow/extract.tcl)
	$(call run_stage,extract_ff,INPUT_ODB=$(ECO_ODB) EXTRACT_CORNER=ff_n40C_1v95 SPEF_FILE=$(@D)/eco_ff_n40C_1v95.spef $(OPENROAD_RUN) flow/extract.tcl)
	@rm -f $(@D)/shift_ss.txt
	$(call run_stage,eco_shift_measure,ECO_SHIFT_STEP=measure INPUT_ODB=$(ECO_ODB) SPEF_DIR=$(@D) $(BACKEND_RUN) flow/eco_shift.tcl)
	$(call run_stage,eco_shift,ECO_SHIFT_STEP=apply INPUT_ODB=$(ECO_ODB) SPEF_DIR=$(@D) $(BACKEND_RUN) flow/eco_shift.tcl)
	@grep -h "^eco_shift:" $(@D)/eco_shift_measure.log $(@D)/eco_shift.log | sed "s/^/  /"

# Fill, final database, DEF, netlist, abstract, parasitics and GDS
$(FINAL_DIR)/inputs.sha256: $(ECO_SHIFT_ODB) flow/finish.tcl flow/stream.py $(SRAM_ANTENNA_LEFS) $(BACKEND_COMMON) FORCE
	$(call input_stamp,finish)

$(FINAL_ODB): $(FINAL_DIR)/inputs.sha256
	$(call run_stage,finish,INPUT_ODB=$(ECO_SHIFT_ODB) $(BACKEND_RUN) flow/finish.tcl)
	$(call run_stage,stream,DESIGN_NAME=vitrel_dem DEF_FILE=$(@D)/vitrel_dem.def GDS_FILE=$(FINAL_GDS) LEF_FILES="$(KIT_LEFS) $(SRAM_ANTENNA_LEFS)" CELL_GDS="$(KIT_GDS)" KLAYOUT_TECH=$(KLAYOUT_TECH) $(PYTHON_EXE) flow/stream.py)

# Hold the routed design to the clock and hold-buffer targets
check-routed: $(FINAL_ODB)
	@echo "== check-routed"
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	for mode in $(MODES); do for corner in $(CORNERS); do \
	    CHECK_ODB=$(FINAL_ODB) CHECK_SPEF=$(FINAL_DIR)/vitrel_dem_$$corner.spef CHECK_CORNER=$$corner CHECK_MODE=$$mode \
	    CHECK_REPORT=$(CHECK_DIR)/clocks_$${mode}_$$corner.rpt VIEWS_DIR=$(FLOW_VIEWS) \
	    $(OPENROAD) -exit -no_init -no_splash scripts/clock_report.tcl > $(CHECK_DIR)/clocks_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -E "^(clock_report|ok|FAIL)" $(CHECK_DIR)/clocks_$${mode}_$$corner.log; \
	done; done; \
	CHECK_ODB=$(FINAL_ODB) HOLD_LIST=$(FINAL_DIR)/hold_buffers.txt CHECK_REPORT=$(CHECK_DIR)/hold_share.rpt \
	    $(OPENROAD) -exit -no_init -no_splash scripts/hold_share.tcl > $(CHECK_DIR)/hold_share.log 2>&1 || status=1; \
	grep -E "^(hold_share|ok|FAIL)" $(CHECK_DIR)/hold_share.log; \
	exit $$status

# Hand-off views, from the flow's final database or from another run's final folder (make handoff FINAL_DIR=...)
# A final folder given on the command line is taken as it stands, so that none of its stages is rebuilt.
HANDOFF_DIR := $(FLOW_OUT)/handoff
HANDOFF_WORK := $(FLOW_OUT)/handoff_work
HANDOFF_FINAL := $(if $(filter command line,$(origin FINAL_DIR)),,$(FINAL_ODB))
HANDOFF_SDC := $(foreach mode,$(MODES),$(HANDOFF_WORK)/vitrel_dem_$(mode).sdc)
SCAN_DEFINITION := $(HANDOFF_WORK)/vitrel_dem_scan_chains.txt
PLACED_CHAINS ?= $(FLOW_OUT)/place/scan_chains.txt
COMMITTED_VIEWS := vitrel_dem.lef $(notdir $(TIMING_VIEWS) $(HANDOFF_SDC) $(SCAN_DEFINITION))
STA ?= sta
.PHONY: handoff views-update check-scan-routed signoff-base

# Constraints of each mode written out whole, then read back in a fresh timer and compared
$(HANDOFF_WORK)/vitrel_dem_%.sdc: $(HANDOFF_FINAL) $(SRAM_VIEWS) flow/views.tcl flow/config.tcl flow/report.tcl flow/backend.tcl constraints/vitrel_dem_%.sdc
	@mkdir -p $(@D)
	$(call run_stage,sdc_$*,FINAL_DIR=$(FINAL_DIR) VIEW=sdc VIEW_MODE=$* $(OPENROAD_RUN) flow/views.tcl)
	$(call run_stage,sdc_check_$*,FINAL_DIR=$(FINAL_DIR) VIEW=sdc_check VIEW_MODE=$* VIEWS_DIR=$(FLOW_VIEWS) STAGE_DIR=$(@D) $(STA) -exit -no_init -no_splash flow/views.tcl)
	@grep -E "^views: (wrote|same|source|readback|.*reads back)" $(@D)/sdc_$*.log $(@D)/sdc_check_$*.log | sed 's/^[^:]*:/  /'

# Timing views from the written constraints, one session for each mode and corner
$(HANDOFF_WORK)/vitrel_dem_%.lib: $(HANDOFF_SDC) flow/views.tcl
	$(call run_stage,$*,FINAL_DIR=$(FINAL_DIR) VIEW=liberty VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(patsubst $(word 1,$(subst _, ,$*))_%,%,$*) $(OPENROAD_RUN) flow/views.tcl)

# Scan chains traced through the final netlist
$(SCAN_DEFINITION): $(HANDOFF_FINAL) flow/scan_trace.tcl flow/config.tcl
	@mkdir -p $(@D)
	$(call run_stage,scan_trace,INPUT_ODB=$(FINAL_DIR)/vitrel_dem.odb PLACED_CHAINS=$(PLACED_CHAINS) SCAN_CHAIN_FILE=$@ $(OPENROAD_RUN) flow/scan_trace.tcl)
	@grep "^scan:" $(@D)/scan_trace.log | sed 's/^/  /'

# Collect GDS, abstract LEF, Liberty for each mode and corner, netlist, chain definition, SPEF for each corner and SDC
handoff: $(HANDOFF_FINAL) $(TIMING_VIEWS) $(HANDOFF_SDC) $(SCAN_DEFINITION)
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	cp $(FINAL_DIR)/vitrel_dem.gds $(FINAL_DIR)/vitrel_dem.lef $(FINAL_DIR)/vitrel_dem.v $(HANDOFF_DIR)/
	cp $(foreach corner,$(CORNERS),$(FINAL_DIR)/vitrel_dem_$(corner).spef) $(HANDOFF_DIR)/
	cp $(TIMING_VIEWS) $(HANDOFF_SDC) $(SCAN_DEFINITION) $(HANDOFF_DIR)/
	@ls -l $(HANDOFF_DIR) | tail -n +2 | awk '{printf "  %-40s %12d\n", $$9, $$5}'

# Refresh the committed views from the hand-off
views-update: handoff
	cp $(addprefix $(HANDOFF_DIR)/,$(COMMITTED_VIEWS)) views/release-1.1/
	@echo "views-update: copied $(words $(COMMITTED_VIEWS)) views from $(FINAL_DIR) into views/release-1.1/"

# Shift a pattern through every chain of the routed netlist
check-scan-routed: $(FINAL_ODB) $(SCAN_DEFINITION)
	$(PYTHON) scripts/scan_shift_check.py $(FINAL_DIR)/vitrel_dem.v $(SCAN_DEFINITION) --work $(FLOW_OUT)/scan_check_routed

# Build to GDS and the hand-off views, run the whole sign-off and the project's own checks, and fail if any of them failed
SIGNOFF_OUT := build/signoff/vitrel_dem
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 8
signoff-base: handoff
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) > $(FLOW_OUT)/signoff_run.log 2>&1 || status=1; \
	tail -n 40 $(FLOW_OUT)/signoff_run.log; \
	for check in check-floorplan check-power-sources check-routed check-scan-routed reset-x; do \
	    $(MAKE) --no-print-directory $$check || { echo "FAIL  $$check"; status=1; }; \
	done; \
	exit $$status
