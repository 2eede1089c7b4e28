# Vitrel-DEM reports on the final layout

HOLD_DIR ?= $(FLOW_OUT)/checks/hold_closure
HOLD_DOC ?= $(HOLD_DIR)/hold_closure.rst
HOLD_VIEWS ?= $(FLOW_VIEWS)
HOLD_FINAL ?= $(FINAL_DIR)
HOLD_TIMEOUT ?= 1800
EXTRA_SDC ?=
HOLD_SESSIONS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(HOLD_DIR)/$(mode)_$(corner).txt))
HOLD_RUN = RUN_LABEL=$(RUN_LABEL) HOLD_DIR=$(HOLD_DIR) FINAL_DIR=$(HOLD_FINAL) VIEWS_DIR=$(HOLD_VIEWS) EXTRA_SDC=$(EXTRA_SDC) \
    timeout $(HOLD_TIMEOUT) $(OPENROAD) -exit -no_init -no_splash scripts/hold_closure.tcl

.PHONY: hold-closure hold-closure-sessions

# Hold figures of the final layout, one OpenROAD session for each mode and corner, at most four at once
# The run label names the run that made the layout (RUN_LABEL=r08); HOLD_DOC=doc/hold_closure.rst refreshes the document.
hold-closure:
	@test -n "$(RUN_LABEL)" || { echo "FAIL  hold-closure: RUN_LABEL is not set, give the run that made the layout (RUN_LABEL=r08)"; exit 1; }
	@echo "== hold-closure, run $(RUN_LABEL), layout in $(HOLD_FINAL)"
	@mkdir -p $(HOLD_DIR) && rm -f $(HOLD_SESSIONS)
	@$(MAKE) --no-print-directory -j 4 hold-closure-sessions
	@HOLD_STEP=write HOLD_DOC=$(HOLD_DOC) HOLD_INTRO=doc/hold_closure.rst $(HOLD_RUN) > $(HOLD_DIR)/write.log 2>&1 || { cat $(HOLD_DIR)/write.log; exit 1; }
	@grep "^hold_closure:" $(HOLD_DIR)/write.log

hold-closure-sessions: $(HOLD_SESSIONS)

$(HOLD_DIR)/%.txt:
	@echo "== hold-closure $*"
	@HOLD_STEP=session HOLD_MODE=$(word 1,$(subst _, ,$*)) HOLD_CORNER=$(patsubst $(word 1,$(subst _, ,$*))_%,%,$*) \
	    $(HOLD_RUN) > $(HOLD_DIR)/$*.log 2>&1 || { status=$$?; grep -E "^(hold_closure|FAIL|Error)" $(HOLD_DIR)/$*.log; \
	    echo "FAIL  hold-closure $*: exit $$status (124 is the time-out), log in $(HOLD_DIR)/$*.log"; exit 1; }
	@grep "^hold_closure:" $(HOLD_DIR)/$*.log | sed "s/^/  $*: /"
