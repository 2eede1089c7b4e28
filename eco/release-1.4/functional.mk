# Vitrel-DEM release 1.4: the functional ECO on release 1.3's routed database, which gave no layout that passes its
# checks (runs r29 and r30)
# Not included by the Makefile: release 1.4 is a new layout (eco/release-1.4/release.mk). These rules ran at commit
# 6eae008, where eco/release-1.4/release.mk held them and signoff/vitrel_dem-1.4.toml was their configuration (now
# eco/release-1.4/vitrel_dem-1.4-func.toml), and the ECO's folder was build/release-1.4/final; to run them, check
# out that commit.
R14_SYNTH := $(R14_OUT)/synth/vitrel_dem.v
R14_PATCH := $(R14_OUT)/patch/eco_patch.tcl
R14_FUNC_DIR := $(R14_OUT)/func_eco
R14_FUNC_ODB := $(R14_FUNC_DIR)/vitrel_dem.odb
R14_FUNC_GDS := $(R14_FUNC_DIR)/vitrel_dem.gds
R14_SCOPE := u_frame_sync. u_carrier_recovery. u_rs_decoder. u_registers. u_ring_interface. RING_ request_ acknowledge_ response_data carrier_lock_ tmcc_ok_ relock_request_ stream_select

r14-synth: $(R14_SYNTH)
r14-patch: $(R14_PATCH)
r14-func: $(R14_FUNC_GDS)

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
$(R14_FUNC_DIR)/inputs.sha256: $(ECO2_FINAL_ODB) $(R14_PATCH) $(ECO2_SCAN_DEFINITION) $(ECO2_SRAM_VIEWS) eco/func_eco.tcl \
    flow/scan_chains.tcl $(SRAM_ANTENNA_LEFS) $(BACKEND_COMMON) FORCE
	$(call input_stamp,eco_func $(R14_ECO_SETTINGS))

# Edits, global and detailed routing in one session, written as routed_first.odb
$(R14_FUNC_DIR)/routed_first.odb: $(R14_FUNC_DIR)/inputs.sha256
	$(call run_stage,eco_func,BASE_DIR=$(ECO2_FINAL_DIR) ECO_PATCH=$(R14_PATCH) $(R14_ECO_SETTINGS) SCAN_CHAINS=$(ECO2_SCAN_DEFINITION) QT_QPA_PLATFORM=offscreen VIEWS_DIR=$(ECO2_VIEWS) STAGE_DIR=$(@D) $(OPENROAD) -exit -no_init -no_splash eco/func_eco.tcl)
	@grep "^eco_func:" $(@D)/eco_func.log | grep -v " moved from \| added on \|register .* removed\|endpoint " | sed "s/^/  /"

# Antenna diodes and their routing in a session of their own, written as detail.odb
$(R14_FUNC_DIR)/diodes_inputs.sha256: $(R14_FUNC_DIR)/routed_first.odb eco/func_eco_diodes.tcl eco/antenna_diodes.tcl FORCE
	$(call input_stamp,eco_diodes ECO_PREFIX=eco14_ THREADS=$(BACKEND_THREADS))

$(R14_FUNC_DIR)/detail.odb: $(R14_FUNC_DIR)/diodes_inputs.sha256
	$(call run_stage,eco_diodes,ECO_PREFIX=eco14_ THREADS=$(BACKEND_THREADS) QT_QPA_PLATFORM=offscreen VIEWS_DIR=$(ECO2_VIEWS) STAGE_DIR=$(@D) $(OPENROAD) -exit -no_init -no_splash eco/func_eco_diodes.tcl)
	@grep "^eco_func:" $(@D)/eco_diodes.log | grep -v ": diode " | sed "s/^/  /"

# Fill, database, netlist, abstract, extraction and checks in a session of their own
$(R14_FUNC_DIR)/finish_inputs.sha256: $(R14_FUNC_DIR)/detail.odb eco/func_eco_resume.tcl eco/func_eco_finish.tcl flow/stream.py FORCE
	$(call input_stamp,eco_finish)

$(R14_FUNC_ODB): $(R14_FUNC_DIR)/finish_inputs.sha256
	$(call run_stage,eco_finish,THREADS=$(BACKEND_THREADS) QT_QPA_PLATFORM=offscreen VIEWS_DIR=$(ECO2_VIEWS) STAGE_DIR=$(@D) $(OPENROAD) -exit -no_init -no_splash eco/func_eco_resume.tcl)
	@grep "^eco_func:" $(@D)/eco_finish.log | sed "s/^/  /"

$(R14_FUNC_GDS): $(R14_FUNC_ODB)
	$(call run_stage,stream,DESIGN_NAME=vitrel_dem DEF_FILE=$(<D)/vitrel_dem.def GDS_FILE=$@ LEF_FILES="$(KIT_LEFS) $(SRAM_ANTENNA_LEFS)" CELL_GDS="$(KIT_GDS)" KLAYOUT_TECH=$(KLAYOUT_TECH) $(PYTHON_EXE) flow/stream.py)
