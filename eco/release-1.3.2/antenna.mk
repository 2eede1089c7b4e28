# Vitrel-DEM release 1.3.2: the antenna ECO on release 1.3's layout

ANTENNA_TLEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
ANTENNA_GDS_THREADS ?= 2
ANTENNA_GDS_JOBS ?= 4
ANTENNA_GDS_SCRIPTS := scripts/antenna_gds.py scripts/antenna_gds_names.py scripts/antenna_gds.sh
ANTENNA_GDS_RUN = ANTENNA_TLEF=$(ANTENNA_TLEF) ANTENNA_GDS_THREADS=$(ANTENNA_GDS_THREADS) ANTENNA_GDS_JOBS=$(ANTENNA_GDS_JOBS) PYTHON_EXE=$(PYTHON_EXE) bash scripts/antenna_gds.sh
# A buffer's input gate must carry 1.3 times the gate area that brings a breach to its limit, nets at 90% of their
# limit or more count as breaches, and pins at risk within 30 um of each other share one buffer
ANTENNA_ECO_SETTINGS := ANTENNA_MARGIN=1.3 ANTENNA_NEAR=0.9 ANTENNA_CLUSTER_UM=30
ECO2_TAPEOUT_ANTENNA := $(ECO2_TAPEOUT_DIR)/antenna_gds
ECO2_FINAL_ANTENNA := $(ECO2_FINAL_DIR)/antenna_gds

.PHONY: eco2-antenna antenna-gds antenna-gds-tapeout antenna-gds-fault

eco2-antenna: $(ECO2_FINAL_GDS)

# The GDS check of release 1.3's layout: its breaches, named, are the ECO's input, so a breach does not stop make here
$(ECO2_TAPEOUT_ANTENNA)/antenna_gds_named.json: $(ECO2_TAPEOUT_GDS) $(ANTENNA_GDS_SCRIPTS)
	@echo "== antenna_gds of $(ECO2_TAPEOUT_DIR)"
	@$(ANTENNA_GDS_RUN) $(ECO2_TAPEOUT_DIR) $(@D); status=$$?; [ $$status -le 1 ] || { rm -f $@; exit 1; }

antenna-gds-tapeout: $(ECO2_TAPEOUT_ANTENNA)/antenna_gds_named.json

# A buffer before the pins at risk of each breach, legalized among the locked start cells, with the touched nets and
# their neighbours rerouted, fill, extraction and GDS
$(ECO2_FINAL_DIR)/inputs.sha256: $(ECO2_TAPEOUT_ODB) $(ECO2_TAPEOUT_ANTENNA)/antenna_gds_named.json $(ECO2_SRAM_VIEWS) \
    eco/release-1.3.2/antenna_eco.tcl eco/release-1.3/rerouted_nets.py flow/stream.py $(SRAM_ANTENNA_LEFS) $(BACKEND_COMMON) FORCE
	$(call input_stamp,eco_antenna $(ANTENNA_ECO_SETTINGS) THREADS=$(BACKEND_THREADS))

$(ECO2_FINAL_ODB): $(ECO2_FINAL_DIR)/inputs.sha256
	$(call run_stage,eco_antenna,BASE_DIR=$(ECO2_TAPEOUT_DIR) BREACHES=$(ECO2_TAPEOUT_ANTENNA)/antenna_gds_named.json $(ANTENNA_ECO_SETTINGS) THREADS=$(BACKEND_THREADS) QT_QPA_PLATFORM=offscreen VIEWS_DIR=$(ECO2_VIEWS) STAGE_DIR=$(@D) $(OPENROAD) -exit -no_init -no_splash eco/release-1.3.2/antenna_eco.tcl)
	@grep "^antenna_eco:" $(@D)/eco_antenna.log | sed "s/^/  /"
	$(call run_stage,rerouted_nets,$(PYTHON) eco/release-1.3/rerouted_nets.py $(ECO2_TAPEOUT_DIR)/vitrel_dem.def $(@D)/vitrel_dem.def --released $(@D)/released_nets.txt --report $(@D)/rerouted_nets.rpt)
	@grep "^rerouted_nets:" $(@D)/rerouted_nets.log | grep -v "rerouted_nets: reading" | sed "s/^/  /"

$(ECO2_FINAL_GDS): $(ECO2_FINAL_ODB)
	$(call run_stage,stream,DESIGN_NAME=vitrel_dem DEF_FILE=$(<D)/vitrel_dem.def GDS_FILE=$@ LEF_FILES="$(KIT_LEFS) $(SRAM_ANTENNA_LEFS)" CELL_GDS="$(KIT_GDS)" KLAYOUT_TECH=$(KLAYOUT_TECH) $(PYTHON_EXE) flow/stream.py)

# The GDS check of the final layout, which fails on any breach
antenna-gds: $(ECO2_FINAL_GDS)
	@echo "== antenna-gds of $(ECO2_FINAL_DIR)"
	@$(ANTENNA_GDS_RUN) $(ECO2_FINAL_DIR) $(ECO2_FINAL_ANTENNA)

# The check on two small layouts: one gate on 100 um of li1 without diffusion must fail, and with a diffusion pass
ANTENNA_FAULT_DIR := build/antenna_gds_fault
antenna-gds-fault:
	@rm -rf $(ANTENNA_FAULT_DIR) && mkdir -p $(ANTENNA_FAULT_DIR)
	@status=0; \
	for case in bad good; do \
	    $(PYTHON_EXE) tests/faults/antenna_gds_case.py $(ANTENNA_FAULT_DIR)/$$case.gds $$case || exit 1; \
	    $(PYTHON_EXE) scripts/antenna_gds.py $(ANTENNA_FAULT_DIR)/$$case.gds --tlef $(ANTENNA_TLEF) \
	        --jobs 2 --out $(ANTENNA_FAULT_DIR)/$$case.json > $(ANTENNA_FAULT_DIR)/$$case.log 2>&1; \
	    result=$$?; tail -n 1 $(ANTENNA_FAULT_DIR)/$$case.log | sed 's/^/  /'; \
	    if [ $$case = bad ] && [ $$result -ne 1 ]; then echo "FAIL  antenna-gds-fault: the bad case gave status $$result, not 1"; status=1; fi; \
	    if [ $$case = good ] && [ $$result -ne 0 ]; then echo "FAIL  antenna-gds-fault: the good case gave status $$result, not 0"; status=1; fi; \
	done; \
	$(PYTHON_EXE) scripts/antenna_gds.py $(ANTENNA_FAULT_DIR)/missing.gds --tlef $(ANTENNA_TLEF) \
	    --out $(ANTENNA_FAULT_DIR)/missing.json > $(ANTENNA_FAULT_DIR)/missing.log 2>&1; \
	result=$$?; tail -n 1 $(ANTENNA_FAULT_DIR)/missing.log | sed 's/^/  /'; \
	if [ $$result -ne 2 ]; then echo "FAIL  antenna-gds-fault: a missing GDS gave status $$result, not 2"; status=1; fi; \
	[ $$status -eq 0 ] && echo "ok    antenna-gds-fault: the check failed on the bad case and a missing GDS, and passed the good one"; \
	exit $$status
