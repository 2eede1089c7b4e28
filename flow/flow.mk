# Vitrel-DEM flow stages

FLOW_OUT := build/vitrel_dem
FLOW_VIEWS := $(FLOW_OUT)/views
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
ACS_WIDTH ?= 64
YOSYS ?= yosys
OPENROAD ?= openroad
SRAM_MASTERS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_VIEWS := $(foreach master,$(SRAM_MASTERS),$(FLOW_VIEWS)/$(master).lib)
FLOW_COMMON := flow/config.tcl flow/report.tcl $(SRAM_VIEWS) constraints/vitrel_dem_func.sdc

SYNTH_NETLIST := $(FLOW_OUT)/synth/vitrel_dem.v
SCAN_ODB := $(FLOW_OUT)/scan/vitrel_dem.odb
FLOORPLAN_ODB := $(FLOW_OUT)/floorplan/vitrel_dem.odb
PDN_ODB := $(FLOW_OUT)/pdn/vitrel_dem.odb
PLACED_ODB := $(FLOW_OUT)/place/vitrel_dem.odb
CTS_TRIAL_ODB := $(FLOW_OUT)/cts_trial/vitrel_dem.odb

# The GUI's image writer needs no display
OPENROAD_RUN = QT_QPA_PLATFORM=offscreen VIEWS_DIR=$(FLOW_VIEWS) STAGE_DIR=$(@D) $(OPENROAD) -exit -no_init -no_splash

.PHONY: synth synth-acs32 scan floorplan pdn place cts_trial check-floorplan flow-ci flow-clean power-sources check-power-sources FORCE

synth: $(SYNTH_NETLIST)
scan: $(SCAN_ODB)
floorplan: $(FLOORPLAN_ODB)
pdn: $(PDN_ODB)
place: $(PLACED_ODB)
cts_trial: $(CTS_TRIAL_ODB)

# Write a checksum of the inputs, touching the stamp only when their content changes
define input_stamp
@mkdir -p $(@D)
@{ echo '$(2)'; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@D): inputs changed"; fi
endef

# Run a stage with its log in its folder, removing the checkpoint when the stage fails
define run_stage
@echo "== $(1)"
@set -o pipefail; $(2) > $(@D)/$(1).log 2>&1 || { tail -n 30 $(@D)/$(1).log; rm -f $@; echo "$(1) failed, log in $(@D)/$(1).log"; exit 1; }
@if [ -f $(@D)/summary.rpt ]; then sed 's/^/  /' $(@D)/summary.rpt; fi
endef

# SRAM views without the 0.04 ns slew limit on address and mask inputs, which no driver meets
$(FLOW_VIEWS)/%.lib: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# Synthesis
$(FLOW_OUT)/synth/inputs.sha256: $(RTL_FILES) flow/synth.tcl flow/config.tcl FORCE
	$(call input_stamp,ACS_WIDTH=$(ACS_WIDTH) $(RTL_FILES))

$(SYNTH_NETLIST): $(FLOW_OUT)/synth/inputs.sha256
	$(call run_stage,synth,STAGE_DIR=$(@D) RTL_FILES="$(RTL_FILES)" ACS_WIDTH=$(ACS_WIDTH) $(YOSYS) -c flow/synth.tcl)
	@grep -E "Chip area|cells$$|sky130_fd_sc_hd__s?df" $(@D)/cells.rpt | sed 's/^ */  /'

# Cell count at the narrow ACS array
$(FLOW_OUT)/synth_acs32/inputs.sha256: $(RTL_FILES) flow/synth.tcl flow/config.tcl FORCE
	$(call input_stamp,ACS_WIDTH=32 $(RTL_FILES))

$(FLOW_OUT)/synth_acs32/vitrel_dem.v: $(FLOW_OUT)/synth_acs32/inputs.sha256
	$(call run_stage,synth,STAGE_DIR=$(@D) RTL_FILES="$(RTL_FILES)" ACS_WIDTH=32 $(YOSYS) -c flow/synth.tcl)
	@grep -E "Chip area|cells$$" $(@D)/cells.rpt | sed 's/^ */  /'

synth-acs32: $(FLOW_OUT)/synth_acs32/vitrel_dem.v

# Scan replacement
$(FLOW_OUT)/scan/inputs.sha256: $(SYNTH_NETLIST) flow/scan.tcl flow/scan_chains.tcl $(FLOW_COMMON) FORCE
	$(call input_stamp,scan)

$(SCAN_ODB): $(FLOW_OUT)/scan/inputs.sha256
	$(call run_stage,scan,NETLIST=$(SYNTH_NETLIST) $(OPENROAD_RUN) flow/scan.tcl)

# Floorplan, macros, taps and pins
$(FLOW_OUT)/floorplan/inputs.sha256: $(SCAN_ODB) flow/floorplan.tcl $(FLOW_COMMON) FORCE
	$(call input_stamp,floorplan)

$(FLOORPLAN_ODB): $(FLOW_OUT)/floorplan/inputs.sha256
	$(call run_stage,floorplan,INPUT_ODB=$(SCAN_ODB) $(OPENROAD_RUN) flow/floorplan.tcl)

# Power grid
$(FLOW_OUT)/pdn/inputs.sha256: $(FLOORPLAN_ODB) flow/pdn.tcl $(FLOW_COMMON) FORCE
	$(call input_stamp,pdn)

$(PDN_ODB): $(FLOW_OUT)/pdn/inputs.sha256
	$(call run_stage,pdn,INPUT_ODB=$(FLOORPLAN_ODB) $(OPENROAD_RUN) flow/pdn.tcl)

# Global placement, scan stitching, repair and legalization
$(FLOW_OUT)/place/inputs.sha256: $(PDN_ODB) flow/place.tcl flow/scan_stitch.tcl flow/backend.tcl $(FLOW_COMMON) FORCE
	$(call input_stamp,place)

$(PLACED_ODB): $(FLOW_OUT)/place/inputs.sha256
	$(call run_stage,place,INPUT_ODB=$(PDN_ODB) $(OPENROAD_RUN) flow/place.tcl)

# Trial clock tree for clk_core
$(FLOW_OUT)/cts_trial/inputs.sha256: $(PLACED_ODB) flow/cts_trial.tcl $(FLOW_COMMON) FORCE
	$(call input_stamp,cts_trial)

$(CTS_TRIAL_ODB): $(FLOW_OUT)/cts_trial/inputs.sha256
	$(call run_stage,cts_trial,INPUT_ODB=$(PLACED_ODB) $(OPENROAD_RUN) flow/cts_trial.tcl)
	@grep -A9 "^Clock clk_core" $(@D)/clock_latency.rpt | sed 's/^/  /'

# Hold the placed design to the floorplan targets
check-floorplan: $(PLACED_ODB)
	@echo "== check-floorplan"
	@CHECK_ODB=$(PLACED_ODB) $(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl 2>&1 | grep -v "^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components\|LEFPARS"; exit $${PIPESTATUS[0]}

# Copy the grid's feed points into the committed sign-off power settings
POWER_SOURCES := flow/power_sources.toml
define power_sources_text
{ echo "# Generated by 'make power-sources' from the feed points that flow/pdn.tcl lists; do not edit"; \
  echo "# The chip grid feeds the block at the west and east ends of its met5 straps"; \
  echo "[power]"; cat $(FLOW_OUT)/pdn/power_sources.toml; }
endef

power-sources: $(PDN_ODB)
	@$(power_sources_text) > $(POWER_SOURCES)
	@echo "power-sources: wrote $(POWER_SOURCES)"

# Fail when the committed feed points differ from the grid's
check-power-sources: $(PDN_ODB)
	@echo "== check-power-sources"
	@if $(power_sources_text) | cmp -s - $(POWER_SOURCES); then \
	    echo "ok    $(POWER_SOURCES) matches the grid's feed points"; \
	else \
	    echo "FAIL  $(POWER_SOURCES) differs from the grid's feed points (make power-sources)"; exit 1; \
	fi

# Flow through placement for CI: unconstrained endpoints, unmatched constraints, illegal macros or open supplies fail it
flow-ci: $(PLACED_ODB) check-floorplan
	@echo "== flow-ci"
	@for mode in func shift; do \
	    CHECK_ODB=$(PLACED_ODB) CHECK_MODE=$$mode VIEWS_DIR=$(FLOW_VIEWS) $(OPENROAD) -exit -no_init -no_splash flow/check_placed.tcl > $(FLOW_OUT)/place/check_$$mode.log 2>&1; \
	    status=$$?; grep -E "^(ok|FAIL|check_placed)" $(FLOW_OUT)/place/check_$$mode.log; \
	    if [ $$status -ne 0 ]; then tail -n 5 $(FLOW_OUT)/place/check_$$mode.log; exit 1; fi; \
	done

flow-clean:
	rm -rf $(FLOW_OUT)
