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
$(if $(FLAT_ARRAY_NAMES),$(RENAME_ARRAY_FLOPS))
@cat $(SYNTH_DIR)/size.txt
endef

# A netlist synthesized from the gating views gets its test-mode logic back under the RTL's names.
define RESTORE_TEST_LOGIC
@mv $@ $(SYNTH_DIR)/$(TOP)_views.v
@python3 scripts/restore_test_logic.py $(SYNTH_DIR)/$(TOP)_views.v $@ > $(SYNTH_DIR)/restore.log 2>&1 || \
    { cat $(SYNTH_DIR)/restore.log; rm -f $@; exit 1; }
@cat $(SYNTH_DIR)/restore.log
endef

# The flip-flops of the RTL's unpacked register arrays take the names that a Yosys reading of the RTL
# gives them in the netlist (scripts/flat_array_names.py); the synthesis hints keep the element names.
define RENAME_ARRAY_FLOPS
@mv $@ $(SYNTH_DIR)/$(TOP)_element_names.v
@python3 scripts/flat_array_names.py $(SYNTH_DIR)/$(TOP)_element_names.v $@ \
    > $(SYNTH_DIR)/flat_names.log 2>&1 || { cat $(SYNTH_DIR)/flat_names.log; rm -f $@; exit 1; }
@cat $(SYNTH_DIR)/flat_names.log
endef

# Equivalence of a netlist with the RTL in functional mode, scan_en held low and the scan outputs left out:
# $(call PROVE_EQUIVALENCE,netlist,work folder). Where the register arrays' flip-flops carry vector names,
# the proof reads a copy with their element names, as the synthesis hints give them: the renaming changes
# no cell and no connection.
define PROVE_EQUIVALENCE
$(if $(FLAT_ARRAY_NAMES),@mkdir -p $(dir $(2)) && python3 scripts/flat_array_names.py --elements $(1) $(2)_element_names.v)
@SRAM_MASTERS="$(SRAM_MASTERS)" GATING_VIEWS="$(GATING_VIEWS)" tclsh tools/eqcheck/run.tcl $(TOP) \
    $(if $(FLAT_ARRAY_NAMES),$(2)_element_names.v,$(1)) $(SYNTH_DIR) $(2) $(THREADS) $(RTL_FILES)
endef
