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
@SRAM_MASTERS="$(SRAM_MASTERS)" gatesyn --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT) $(SYNTH_DIR) $(TOP) $(THREADS) $(RTL_FILES) \
    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
@if grep "SDC-002" $(SYNTH_DIR)/synth.log; then rm -f $@; echo "synthesis: a constraint failed"; exit 1; fi
@cat $(SYNTH_DIR)/size.txt
endef

# Equivalence of a netlist with the RTL in functional mode, scan_en held low and the scan outputs left out.
define PROVE_EQUIVALENCE
@SRAM_MASTERS="$(SRAM_MASTERS)" tclsh tools/eqcheck/run.tcl $(TOP) $< $(SYNTH_DIR) $(EQUIV_DIR) $(THREADS) $(RTL_FILES)
endef
