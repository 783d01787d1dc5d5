# Metal-only ECO on release 1.3's routed block: the servo lock qualifier (release 1.4)
#   make eco-src         patched RTL, testbench and model under build/eco/src, with the cases it writes
#   make eco-model-test  the patched reference model's self-test
#   make eco-unit        unit testbench of the changed logic; eco-unit-fault runs its three faulty versions
#   make eco-synth       the patched RTL through the same synthesis script
#   make eco-map-check   the committed mapping table against one written afresh from the start layout
#   make eco-layout      the fix wired from spare cells on release 1.3's routed database, to GDS
#   make eco-handoff     hand-off views of the ECO layout, each read back
#   make eco-checks      the project's own checks on the ECO layout: clock trees, hold buffers, scan shift,
#                        reset-X and base layers; eco-layout-checks adds the mask list, the rerouted nets,
#                        the spare report against the tables and the pictures, each with its bad input
#   make eco-path-classes  worst paths by class and every path of the fix, at both periods
#
# The start is release 1.3's routed database as the head rebuilds it. The layout stage checks it against
# the committed base-layer digest and stops on a mismatch, so a fix is never laid on another layout.

ECO_MAPPED := eco/servo_lock_spares.v
ECO_MAP := eco/servo_lock_map.txt
ECO_START_DEF := build/flow/12_finish.def
ECO_START_CHAINS := build/flow/reports/scan_chains.txt
ECO_FINAL_DEF := $(ECO_FLOW_DIR)/12_finish.def
ECO_FINAL_GDS := $(ECO_FLOW_DIR)/$(TOP).gds

.PHONY: eco-map-check eco-layout eco-model-test

# the patched model's own self-test, in the copy
eco-model-test: $(ECO_STAMP)
	@cd $(ECO_SRC) && $(PYTHON) tests/gen/test_model.py

# The table is generated, and committed beside its generator.
eco-map-check:
	@test -s $(ECO_START_DEF) || { echo "eco: the start $(ECO_START_DEF) is missing"; exit 1; }
	@mkdir -p $(ECO_DIR)
	@$(PYTHON) eco/spare_map.py $(ECO_MAPPED) $(ECO_START_DEF) $(ECO_DIR)/servo_lock_map.txt
	@diff $(ECO_MAP) $(ECO_DIR)/servo_lock_map.txt || \
	    { echo "eco: $(ECO_MAP) differs from the table written from $(ECO_MAPPED) and the start layout"; exit 1; }
	@echo "eco: $(ECO_MAP) matches the mapped netlist and the start layout"

eco-layout: $(ECO_FINAL_GDS)

# In the inner make of the views and checks these files are the flow's own targets, given as old there.
ifneq ($(ECO_INNER),1)
$(ECO_FINAL_ODB): eco/servo_lock_layout.tcl $(ECO_MAP) $(ECO_MAPPED) eco/spare_map.py $(FLOW_SCRIPTS) $(LAYOUT_CONSTRAINTS)
	@for file in $(ECO_START) $(ECO_START_DEF) $(ECO_START_CHAINS); do \
	    test -s $$file || { echo "eco: the start $$file is missing"; exit 1; }; done
	@$(PYTHON) scripts/base_layers.py check $(ECO_START_DEF) doc/base_layers.txt || \
	    { echo "eco: the start is not release 1.3's layout"; exit 1; }
	@$(MAKE) --no-print-directory eco-map-check
	@mkdir -p $(ECO_FLOW_DIR)/reports
	@echo "layout: eco"
	@FLOW_DIR=$(ECO_FLOW_DIR) THREADS=$(ECO_THREADS) ECO_START=$(ECO_START) ECO_MAP=$(ECO_MAP) \
	    $(PNR) eco/servo_lock_layout.tcl > $(ECO_FLOW_DIR)/eco.log 2>&1 || \
	    { tail -20 $(ECO_FLOW_DIR)/eco.log; rm -f $@; exit 1; }
	@cp $(ECO_START_CHAINS) $(ECO_FLOW_DIR)/reports/scan_chains.txt
	@grep -E '^eco: [0-9]' $(ECO_FLOW_DIR)/eco.log

$(ECO_FINAL_DEF) $(ECO_FLOW_DIR)/12_finish.v: $(ECO_FINAL_ODB)

$(ECO_FINAL_GDS): $(ECO_FINAL_DEF) scripts/stream_gds.py
	$(PYTHON_EXE) scripts/stream_gds.py --def $(ECO_FINAL_DEF) --out $@ \
	    --layer-map $(LAYOUT_PLATFORM)/sg13g2.map \
	    --lef $(LAYOUT_PLATFORM)/lef/sg13g2_tech.lef --lef $(LAYOUT_PLATFORM)/lef/sg13g2_stdcell.lef \
	    $(foreach master,$(SRAM_MASTERS),--lef $(KIT_REF)/sg13g2_sram/lef/$(master).lef) \
	    --cells $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	    $(foreach master,$(SRAM_MASTERS),--cells $(KIT_REF)/sg13g2_sram/gds/$(master).gds)
endif

# Worst paths by class with the parasitics of the ECO's sign-off run, and every path into and out of the
# flops that the fix rewired, at 115 and 140 MHz (setup, slow corner) and for hold (fast corner).
ECO_SIGNOFF_PARASITICS ?= build/signoff/butterwort_tr_metal/parasitics
ECO_PATH_RUNS := func:slow_1p08V_125C:max func_140:slow_1p08V_125C:max func:fast_1p32V_m40C:min \
    shift:fast_1p32V_m40C:min

.PHONY: eco-path-classes
eco-path-classes:
	@bash scripts/path_classes.sh $(ECO_FINAL_DEF) $(ECO_SIGNOFF_PARASITICS) $(ECO_CHECKS_DIR)/paths
	@failed=0; for run in $(ECO_PATH_RUNS); do \
	    IFS=: read -r mode corner delay <<< "$$run"; \
	    out=$(ECO_CHECKS_DIR)/paths/eco_$${mode}_$${corner}_$$delay; \
	    PATHS_DEF=$(ECO_FINAL_DEF) PATHS_SPEF=$(ECO_SIGNOFF_PARASITICS)/$$corner.spef PATHS_CORNER=$$corner \
	        PATHS_MODE=$$mode PATHS_DELAY=$$delay PATHS_MAP=$(ECO_MAP) PATHS_OUT=$$out.txt \
	        $(OPENROAD_CHECK) scripts/eco_paths.tcl > $$out.log 2>&1; \
	    grep -q '^eco paths: done' $$out.log || { tail -5 $$out.log; failed=1; }; \
	done; [ $$failed -eq 0 ]
	@cat $(ECO_CHECKS_DIR)/paths/eco_*.txt | grep -v '^mode' | sort -k4,4n | uniq | head -40
