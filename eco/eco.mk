# Functional ECO on release 1.1's routed block: the peak-fill register of station 5
#   make eco-src       the patched RTL and testbench, a copy under build/eco/src
#   make eco-unit      unit testbench of the station 5 registers, and its fault cases
#   make eco-synth     the patched RTL through the same synthesis script
#   make eco-layout    the ECO on release 1.1's routed database, to GDS
#   make eco-handoff   hand-off views of the ECO layout, each read back
#   make eco-checks    the project's own checks on the ECO layout
#
# Every ECO result lies under build/eco/. No rule here names a file of the base build as a target or a
# prerequisite, so the ECO never rebuilds or rewrites release 1.1's netlist, database or views. The
# base layout must exist when the layout stage starts, and the recipe stops if it does not.

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/peak_fill.patch
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_VIEWS_DIR := $(ECO_DIR)/views
ECO_CHECKS_DIR := $(ECO_DIR)/checks
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_START := build/flow/12_finish.odb
ECO_START_NETLIST := build/synth/$(TOP).v
ECO_START_CHAINS := build/flow/reports/scan_chains.txt
ECO_STAMP := $(ECO_SRC)/.applied
ECO_THREADS ?= 8

.PHONY: eco-src eco-unit eco-unit-fault eco-synth eco-cones eco-layout eco-gds eco-handoff eco-checks \
        eco-image eco-ci

eco-src: $(ECO_STAMP)

$(ECO_STAMP): $(ECO_PATCH) $(RTL_FILES) tb/butterwort_tr_tb.sv tb/ring_master.sv
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@cd $(ECO_SRC) && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/$(ECO_PATCH)
	@touch $@
	@echo "eco: patch applied in $(ECO_SRC)"

# synthesis of the patched RTL with the base's script and constraints
eco-synth: $(ECO_NETLIST)

# The inner make builds the netlist by the base's own rule, so this rule stands only in the outer one.
ifneq ($(ECO_INNER),1)
$(ECO_NETLIST): $(ECO_STAMP) $(SYNTH_SCRIPT) $(CONSTRAINTS) eco/design.json
	@$(MAKE) --no-print-directory synth ECO_INNER=1 DESIGN_JSON=eco/design.json SYNTH_DIR=$(ECO_SYNTH_DIR) \
	    SYNTH_NETLIST=$(ECO_NETLIST) THREADS=$(ECO_THREADS)
endif

# the changed registers and their cones, against the base netlist
eco-cones: $(ECO_DIR)/cones.tcl

$(ECO_DIR)/cones.tcl: eco/cones.py $(ECO_NETLIST)
	@test -s $(ECO_START_NETLIST) || { echo "eco: the base netlist $(ECO_START_NETLIST) is missing"; exit 1; }
	python3 eco/cones.py $(ECO_START_NETLIST) $(ECO_NETLIST) \
	    $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $@ $(ECO_DIR)/cones.txt

# layout
ECO_FINAL_ODB := $(ECO_FLOW_DIR)/12_finish.odb
ECO_FINAL_DEF := $(ECO_FLOW_DIR)/12_finish.def
ECO_FINAL_GDS := $(ECO_FLOW_DIR)/$(TOP).gds

eco-layout: $(ECO_FINAL_GDS)

$(ECO_FINAL_ODB): eco/eco_layout.tcl $(ECO_DIR)/cones.tcl $(FLOW_SCRIPTS) $(LAYOUT_CONSTRAINTS)
	@for file in $(ECO_START) $(ECO_START_CHAINS); do \
	    test -s $$file || { echo "eco: the start $$file is missing"; exit 1; }; done
	@mkdir -p $(ECO_FLOW_DIR)
	@echo "layout: eco"
	@FLOW_DIR=$(ECO_FLOW_DIR) THREADS=$(ECO_THREADS) ECO_START=$(ECO_START) ECO_CONES=$(ECO_DIR)/cones.tcl \
	    ECO_START_CHAINS=$(ECO_START_CHAINS) $(PNR) eco/eco_layout.tcl > $(ECO_FLOW_DIR)/eco.log 2>&1 || \
	    { tail -20 $(ECO_FLOW_DIR)/eco.log; exit 1; }
	@grep '^eco:' $(ECO_FLOW_DIR)/eco.log

$(ECO_FINAL_DEF) $(ECO_FLOW_DIR)/12_finish.v: $(ECO_FINAL_ODB)

$(ECO_FINAL_GDS): $(ECO_FINAL_DEF) scripts/stream_gds.py
	$(PYTHON_EXE) scripts/stream_gds.py --def $(ECO_FINAL_DEF) --out $@ \
	    --layer-map $(LAYOUT_PLATFORM)/sg13g2.map \
	    --lef $(LAYOUT_PLATFORM)/lef/sg13g2_tech.lef --lef $(LAYOUT_PLATFORM)/lef/sg13g2_stdcell.lef \
	    $(foreach master,$(SRAM_MASTERS),--lef $(KIT_REF)/sg13g2_sram/lef/$(master).lef) \
	    --cells $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	    $(foreach master,$(SRAM_MASTERS),--cells $(KIT_REF)/sg13g2_sram/gds/$(master).gds)

# The same stage with no logic change: what the script itself disturbs on release 1.1, from which the
# ECO's goals for cells added and nets rerouted are derived.
ECO_NULL_DIR := $(ECO_DIR)/null

.PHONY: eco-null
eco-null: $(ECO_NULL_DIR)/flow/12_finish.def

$(ECO_NULL_DIR)/flow/12_finish.def: eco/eco_layout.tcl $(FLOW_SCRIPTS) $(LAYOUT_CONSTRAINTS)
	@for file in $(ECO_START) $(ECO_START_CHAINS); do \
	    test -s $$file || { echo "eco: the start $$file is missing"; exit 1; }; done
	@mkdir -p $(ECO_NULL_DIR)/flow
	@echo "# no logic change" > $(ECO_NULL_DIR)/cones.tcl
	@echo "layout: eco with no logic change"
	@FLOW_DIR=$(ECO_NULL_DIR)/flow THREADS=$(ECO_THREADS) ECO_START=$(ECO_START) ECO_CONES=$(ECO_NULL_DIR)/cones.tcl \
	    ECO_START_CHAINS=$(ECO_START_CHAINS) $(PNR) eco/eco_layout.tcl > $(ECO_NULL_DIR)/flow/eco.log 2>&1 || \
	    { tail -20 $(ECO_NULL_DIR)/flow/eco.log; exit 1; }
	@grep '^eco:' $(ECO_NULL_DIR)/flow/eco.log
