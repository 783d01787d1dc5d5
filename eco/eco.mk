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
# the base RTL, whatever design file the calling make was given
ECO_BASE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: eco-src eco-unit eco-unit-fault eco-synth eco-cones eco-layout eco-gds eco-handoff eco-checks \
        eco-image eco-ci eco-unit-fault eco-views-fault eco-path-classes eco-doc-tables

eco-src: $(ECO_STAMP)

# The copy is refreshed by content, so that a file the patch leaves as it was keeps its date and nothing
# built from it is redone.
$(ECO_STAMP): $(ECO_PATCH) $(ECO_BASE_RTL) tb/butterwort_tr_tb.sv tb/ring_master.sv
	@rm -rf $(ECO_DIR)/patching
	@mkdir -p $(ECO_DIR)/patching $(ECO_SRC)
	@cp -r rtl tb $(ECO_DIR)/patching/
	@cd $(ECO_DIR)/patching && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/$(ECO_PATCH)
	@touch $@
	@rsync -rc --delete --exclude .applied $(ECO_DIR)/patching/ $(ECO_SRC)/
	@rm -rf $(ECO_DIR)/patching
	@echo "eco: patch applied in $(ECO_SRC)"

# The copies wait for the patch (order only): a copy whose content the patch leaves keeps its date.
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(ECO_BASE_RTL))
$(ECO_RTL_FILES): | $(ECO_STAMP)

# synthesis of the patched RTL with the base's script and constraints
eco-synth: $(ECO_NETLIST)

# The inner make builds the netlist by the base's own rule, so this rule stands only in the outer one.
ifneq ($(ECO_INNER),1)
$(ECO_NETLIST): $(ECO_RTL_FILES) $(SYNTH_SCRIPT) $(CONSTRAINTS) eco/design.json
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

# In the inner make of the views and checks these files are the flow's own targets, given as old there.
ifneq ($(ECO_INNER),1)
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
endif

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

# unit testbench of the station 5 registers, from the patched copy, and its two faulty register files:
# a new peak that wins over a ring write at the same edge, and a read that shows the value after the edge
ECO_UNIT_DIR := $(ECO_DIR)/unit
ECO_UNIT_FLAGS := --binary --timing -Wno-fatal -j 4 -DFUNCTIONAL --x-assign unique --x-initial unique
ECO_UNIT_RUN := +verilator+rand+reset+2 +verilator+seed+7
ECO_UNIT_BENCH := $(ECO_SRC)/tests/unit/fifo_regs_tb.sv

eco-unit: $(ECO_UNIT_DIR)/good/Vfifo_regs_tb
	$< $(ECO_UNIT_RUN)

$(ECO_UNIT_BENCH) $(ECO_SRC)/rtl/fifo_regs.sv: | $(ECO_STAMP)

$(ECO_UNIT_DIR)/good/Vfifo_regs_tb: $(ECO_SRC)/rtl/fifo_regs.sv $(ECO_UNIT_BENCH)
	@mkdir -p $(@D)
	verilator $(ECO_UNIT_FLAGS) --top-module fifo_regs_tb -Mdir $(@D) -o Vfifo_regs_tb $^ > $(@D)/build.log 2>&1 || \
	    { tail -20 $(@D)/build.log; exit 1; }

$(ECO_UNIT_DIR)/write_fault/fifo_regs.sv: $(ECO_SRC)/rtl/fifo_regs.sv
	@mkdir -p $(@D)
	sed 's/else if (reg_we && reg_addr == ADDR_PEAK_FILL) begin/else if (reg_we \&\& reg_addr == ADDR_PEAK_FILL \&\& level <= peak_fill) begin/' \
	    $< > $@
	@! cmp -s $< $@ || { echo "no peak fill write to mutate"; rm -f $@; exit 1; }

$(ECO_UNIT_DIR)/read_fault/fifo_regs.sv: $(ECO_SRC)/rtl/fifo_regs.sv
	@mkdir -p $(@D)
	sed 's/reg_rdata = {5'"'"'d0, peak_fill};/reg_rdata = {5'"'"'d0, level > peak_fill ? level : peak_fill};/' $< > $@
	@! cmp -s $< $@ || { echo "no peak fill read to mutate"; rm -f $@; exit 1; }

$(ECO_UNIT_DIR)/%_fault/Vfifo_regs_tb: $(ECO_UNIT_DIR)/%_fault/fifo_regs.sv $(ECO_UNIT_BENCH)
	verilator $(ECO_UNIT_FLAGS) --top-module fifo_regs_tb -Mdir $(@D) -o Vfifo_regs_tb $^ > $(@D)/build.log 2>&1 || \
	    { tail -20 $(@D)/build.log; exit 1; }

eco-unit-fault: $(ECO_UNIT_DIR)/write_fault/Vfifo_regs_tb $(ECO_UNIT_DIR)/read_fault/Vfifo_regs_tb
	@if $(ECO_UNIT_DIR)/write_fault/Vfifo_regs_tb $(ECO_UNIT_RUN) > $(ECO_UNIT_DIR)/write_fault/run.log 2>&1; then \
	    cat $(ECO_UNIT_DIR)/write_fault/run.log; echo "the bench passed a new peak winning over a write"; exit 1; \
	fi
	@grep -m 2 -E '^FAIL .*write of .* at the same edge' $(ECO_UNIT_DIR)/write_fault/run.log || \
	    { tail -20 $(ECO_UNIT_DIR)/write_fault/run.log; echo "the bench failed, but not on a write meeting a new peak"; exit 1; }
	@if $(ECO_UNIT_DIR)/read_fault/Vfifo_regs_tb $(ECO_UNIT_RUN) > $(ECO_UNIT_DIR)/read_fault/run.log 2>&1; then \
	    cat $(ECO_UNIT_DIR)/read_fault/run.log; echo "the bench passed a read that returns the value after the edge"; exit 1; \
	fi
	@grep -m 2 -E '^FAIL .*read at the edge of level' $(ECO_UNIT_DIR)/read_fault/run.log || \
	    { tail -20 $(ECO_UNIT_DIR)/read_fault/run.log; echo "the bench failed, but not on a read meeting a new peak"; exit 1; }
	@echo "the station 5 unit bench rejects both faulty register files, as it must"

# Hand-off views, checks and tables of the ECO layout, by the base's own rules pointed at the ECO's
# folders and the ECO's netlist. The ECO database is given as old (-o). Make passes -o to no deeper
# make, so in the inner make the base flow's stages in the ECO's folder, which the ECO never builds,
# are secondary: a missing one is not made while nothing under it is newer than the ECO database.
# The guard takes checksums of release 1.1's netlist and database and of the ECO database before the
# inner make and fails if the inner make changed any of them.
ECO_STAGE_FILES := $(foreach stage,1_floorplan 2_macros 3_pins 4_power 5_scan_swap 6_global_place \
    7_scan_stitch 8_detail_place 9_cts 10_hold 11_route 11_eco,$(ECO_FLOW_DIR)/$(stage).odb)
ifeq ($(ECO_INNER),1)
.SECONDARY: $(ECO_STAGE_FILES)
endif
ECO_GUARDED := $(ECO_START_NETLIST) $(ECO_START) $(ECO_FINAL_ODB) $(ECO_NETLIST)
ECO_ON_LAYOUT = sha256sum $(ECO_GUARDED) > $(ECO_DIR)/guard.sha256 && \
    $(MAKE) --no-print-directory -o $(ECO_FINAL_ODB) ECO_INNER=1 FLOW_DIR=$(ECO_FLOW_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) \
    CHECKS_DIR=$(ECO_CHECKS_DIR) DESIGN_JSON=eco/design.json SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_NETLIST=$(ECO_NETLIST) \
    $(ECO_INNER_GOALS); status=$$?; \
    sha256sum --quiet -c $(ECO_DIR)/guard.sha256 || { echo "eco: the inner make rewrote a frozen netlist or database"; exit 1; }; \
    exit $$status

# The database is given as old, so views older than it are removed here first.
eco-handoff: $(ECO_FINAL_GDS)
	@if [ -e $(ECO_VIEWS_DIR)/$(TOP).lef ] && [ $(ECO_FINAL_ODB) -nt $(ECO_VIEWS_DIR)/$(TOP).lef ]; then \
	    rm -rf $(ECO_VIEWS_DIR); fi
	$(ECO_ON_LAYOUT)
eco-handoff: ECO_INNER_GOALS = handoff

eco-views-fault: $(ECO_FINAL_GDS)
	$(ECO_ON_LAYOUT)
eco-views-fault: ECO_INNER_GOALS = views-fault gds-check-fault

eco-checks: $(ECO_FINAL_GDS)
	@python3 eco/frozen_except.py --check $(ECO_FLOW_DIR)/reports/eco_changes.txt \
	    signoff/butterwort_tr_eco.toml signoff/butterwort_tr_eco_140.toml
	$(ECO_ON_LAYOUT)
eco-checks: ECO_INNER_GOALS = -k clock-report hold-buffers scan-shift reset-x \
    RESET_X_NETLISTS="$(ECO_NETLIST) $(ECO_FLOW_DIR)/12_finish.v"

eco-path-classes:
	$(ECO_ON_LAYOUT)
eco-path-classes: ECO_INNER_GOALS = path-classes SIGNOFF_PARASITICS=build/signoff/butterwort_tr_eco/parasitics

eco-doc-tables: $(ECO_FINAL_GDS)
	$(ECO_ON_LAYOUT)
eco-doc-tables: ECO_INNER_GOALS = doc-tables

eco-image: $(ECO_FINAL_DEF)
	@mkdir -p doc/images
	ECO_DEF=$(ECO_FINAL_DEF) ECO_CHANGES=$(ECO_FLOW_DIR)/reports/eco_changes.txt QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash -no_init eco/eco_image.tcl > $(ECO_FLOW_DIR)/eco_image.log 2>&1 || \
	    { tail -20 $(ECO_FLOW_DIR)/eco_image.log; exit 1; }
