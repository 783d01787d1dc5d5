# Tool commands, see tools/README.rst
# Only recipes and commands stand here, so this file may be included before or after flow/flow.mk.

PNR = laypnr -exit
SYNTH_SCRIPT := tools/synth.tcl
EQUIV_FILES := tools/eqcheck/run.tcl tools/eqcheck/job.yaml.in

# Synthesis at the slow corner, with the design file's SRAM masters. A constraint that fails is only a
# warning (SDC-002) to the tool, so its log is searched for one.
define SYNTHESIZE
@mkdir -p $(SYNTH_DIR)
@echo "synthesis: $(TOP)"
@SRAM_MASTERS="$(SRAM_MASTERS)" SYNTH_SETTINGS="$(SYNTH_SETTINGS)" gatesyn --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT) \
    $(SYNTH_DIR) $(TOP) $(THREADS) $(SYNTH_RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
@if grep "SDC-002" $(SYNTH_DIR)/synth.log; then rm -f $@; echo "synthesis: a constraint failed"; exit 1; fi
@grep "SEQ-011" $(SYNTH_DIR)/synth.log | sed 's/^Note: \[SEQ-011\] /synthesis: /'
$(if $(GATING_VIEWS),$(RESTORE_TEST_LOGIC))
@cat $(SYNTH_DIR)/size.txt
endef

# A netlist synthesized from the gating views gets its test-mode logic back under the RTL's names.
define RESTORE_TEST_LOGIC
@mv $@ $(SYNTH_DIR)/$(TOP)_views.v
@python3 scripts/restore_test_logic.py $(SYNTH_DIR)/$(TOP)_views.v $@ > $(SYNTH_DIR)/restore.log 2>&1 || \
    { cat $(SYNTH_DIR)/restore.log; rm -f $@; exit 1; }
@cat $(SYNTH_DIR)/restore.log
endef

# Equivalence of a netlist with the RTL in functional mode, scan_en held low and the scan outputs left out:
# $(call PROVE_EQUIVALENCE,netlist,work folder)
define PROVE_EQUIVALENCE
@SRAM_MASTERS="$(SRAM_MASTERS)" GATING_VIEWS="$(GATING_VIEWS)" tclsh tools/eqcheck/run.tcl $(TOP) $(1) $(SYNTH_DIR) $(2) $(THREADS) $(RTL_FILES)
endef
