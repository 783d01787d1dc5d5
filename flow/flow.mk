# Synthesis and layout to GDS, and the checks that CI runs on them

# Three layouts are built by the same scripts, each from its own settings file and in folders of its own:
# LAYOUT=standard (the default), LAYOUT=compact and LAYOUT=twomacro. Each has its own netlist. The
# standard's is synthesized with the clock-gating settings of its outline file, the compact's as released,
# and the two-macro layout has its own design file and closing period.
LAYOUT ?= standard
LAYOUT_SUFFIX := $(if $(filter standard,$(LAYOUT)),,_$(LAYOUT))
NETLIST_SUFFIX := $(if $(filter twomacro,$(LAYOUT)),_twomacro,)
SYNTH_SUFFIX := $(if $(filter compact,$(LAYOUT)),,_$(LAYOUT))
# The folders and files follow LAYOUT unless given on the command line: a make called with another LAYOUT
# must not take them from the calling make's environment.
given = $(filter command line,$(origin $(1)))
DESIGN_JSON := $(if $(call given,DESIGN_JSON),$(DESIGN_JSON),design$(NETLIST_SUFFIX).json)
TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])' 2>/dev/null)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
SRAM_MASTERS := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["macros"]))' 2>/dev/null)

THREADS ?= 4
SYNTH_DIR := $(if $(call given,SYNTH_DIR),$(SYNTH_DIR),build/synth$(SYNTH_SUFFIX))
SYNTH_NETLIST := $(if $(call given,SYNTH_NETLIST),$(SYNTH_NETLIST),$(SYNTH_DIR)/$(TOP).v)

OUTLINE := $(if $(call given,OUTLINE),$(OUTLINE),flow/outlines/$(LAYOUT).tcl)

# Clock gating at synthesis, where the outline file asks for it: the netlist is synthesized from the
# gating views that it names in place of the RTL files of the same name, with its gating settings, and the
# test-mode logic is put back afterwards (design specification, Clock gating).
GATING_VIEWS := $(shell echo 'source $(OUTLINE); if {[info exists gating(views)]} {puts $$gating(views)}' | tclsh 2>/dev/null)
SYNTH_SETTINGS := $(if $(GATING_VIEWS),$(OUTLINE))
# The six-macro netlists name the flip-flops of the RTL's unpacked register arrays as the sign-off RTL
# check's reading of the RTL does, so that it pairs them by name (design review, K4). The two-macro
# netlist keeps synthesis's names, on which the check's search pairs them.
FLAT_ARRAY_NAMES := $(filter standard compact,$(LAYOUT))
SYNTH_RTL_FILES := $(foreach file,$(RTL_FILES),$(or $(filter %/$(notdir $(file)),$(GATING_VIEWS)),$(file)))
FLOW_DIR := $(if $(call given,FLOW_DIR),$(FLOW_DIR),build/flow$(LAYOUT_SUFFIX))
VIEWS_DIR := $(if $(call given,VIEWS_DIR),$(VIEWS_DIR),build/views$(LAYOUT_SUFFIX))
CHECKS_DIR := $(if $(call given,CHECKS_DIR),$(CHECKS_DIR),build/checks$(LAYOUT_SUFFIX))
EQUIV_DIR := $(if $(call given,EQUIV_DIR),$(EQUIV_DIR),build/equiv$(LAYOUT_SUFFIX))
SIGNOFF_CONFIG ?= signoff/$(TOP)$(LAYOUT_SUFFIX).toml
PLACED_DEF := $(FLOW_DIR)/8_detail_place.def

# The six-macro layouts are closed at the 140 MHz speed grade, the faster of the two that they are signed
# off at. The two-macro layout is offered at 115 MHz alone and closed there.
LAYOUT_ADC_PERIOD := $(if $(filter twomacro,$(LAYOUT)),8.695,7.142)

export THREADS FLOW_DIR SYNTH_NETLIST OUTLINE SRAM_MASTERS LAYOUT_ADC_PERIOD MACRO_LEF_DIR

# The layout reads run-time copies of the SRAMs' LEF views in which each input pin's gate area holds on
# every layer. The kit gives 17 pins (A_ADDR among them) their gate area on Metal3 alone, so the router's
# antenna check and repair skip their Metal2 wire, which sign-off's check counts: on one layout a ring
# bank's A_ADDR[2] reached a ratio of 304 on Metal2 against 200 with the router's check clean.
MACRO_LEF_DIR := build/macro_lef
MACRO_LEFS := $(foreach master,$(SRAM_MASTERS),$(MACRO_LEF_DIR)/$(master).lef)

$(MACRO_LEF_DIR)/%.lef: $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/%.lef
	@mkdir -p $(@D)
	sed -E 's/^( *ANTENNAGATEAREA [0-9.]+) LAYER [A-Za-z0-9]+ ;/\1 ;/' $< > $@
	@grep -q 'ANTENNAGATEAREA [0-9.]* ;' $@ || { echo "$<: no gate area to apply to every layer"; rm -f $@; exit 1; }
	@! grep -q 'ANTENNAGATEAREA [0-9.]* LAYER' $@ || { echo "$@: a gate area still names a layer"; rm -f $@; exit 1; }

FLOW_SCRIPTS := flow/settings.tcl flow/common.tcl $(OUTLINE) $(MACRO_LEFS)
CONSTRAINTS := constraints/flow.sdc constraints/func.sdc
LAYOUT_CONSTRAINTS := $(CONSTRAINTS) constraints/layout.sdc

# stage, script, stage it starts from
STAGES := \
    1_floorplan:floorplan: \
    2_macros:macros:1_floorplan \
    3_pins:pins:2_macros \
    4_power:power:3_pins \
    5_scan_swap:scan_swap:4_power \
    6_global_place:global_place:5_scan_swap \
    6_spares:spares:6_global_place \
    7_scan_stitch:scan_stitch:6_spares \
    8_detail_place:detail_place:7_scan_stitch

define stage_rule
$(FLOW_DIR)/$(1).odb: flow/$(2).tcl $(if $(3),$(FLOW_DIR)/$(3).odb,$(SYNTH_NETLIST)) $(FLOW_SCRIPTS) $(LAYOUT_CONSTRAINTS)
	@mkdir -p $(FLOW_DIR)
	@echo "layout: $(1)"
	@$$(PNR) flow/$(2).tcl > $(FLOW_DIR)/$(1).log 2>&1 || { tail -20 $(FLOW_DIR)/$(1).log; exit 1; }
endef
# An ECO's inner make reads the ECO's database in place of these stages, and must never lay the base
# flow out into the ECO's folder, so it gets no stage rules.
ifneq ($(ECO_INNER),1)
$(foreach stage,$(STAGES),$(eval $(call stage_rule,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(word 3,$(subst :, ,$(stage))))))
endif

# The stage writes these beside its database. The recipe makes make read their new dates, without which a
# later target (the GDS, the views) built from the previous run's files looks up to date.
$(PLACED_DEF) $(FLOW_DIR)/8_detail_place.v: $(FLOW_DIR)/8_detail_place.odb
	@test -f $@ || { echo "$@: not written by its stage"; exit 1; }

.PHONY: synth outline floorplan place equiv equiv-routed equiv-fault equiv-fault-run check-floorplan check-floorplan-fault flow-ci early layout-image

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(SYNTH_SCRIPT) $(SYNTH_RTL_FILES) $(DESIGN_JSON) $(CONSTRAINTS) $(SYNTH_SETTINGS) \
    $(if $(GATING_VIEWS),scripts/restore_test_logic.py) $(if $(FLAT_ARRAY_NAMES),scripts/flat_array_names.py)
	$(SYNTHESIZE)

# The placed netlist against the RTL, and the routed one in make signoff.
equiv: $(FLOW_DIR)/8_detail_place.v $(EQUIV_FILES)
	$(call PROVE_EQUIVALENCE,$<,$(EQUIV_DIR))

equiv-routed: $(FLOW_DIR)/12_finish.v $(EQUIV_FILES)
	$(call PROVE_EQUIVALENCE,$<,$(EQUIV_DIR)_routed)

# Where the netlist comes from gating views, a placed netlist whose adc_rst_n bypass mux has its arms
# swapped must fail the proof.
equiv-fault: $(FLOW_DIR)/8_detail_place.v $(EQUIV_FILES)
ifneq ($(GATING_VIEWS),)
	@mkdir -p $(EQUIV_DIR)_fault
	@python3 tests/cases/bypass_swapped.py $< $(EQUIV_DIR)_fault/swapped.v
	@if $(MAKE) --no-print-directory equiv-fault-run > $(EQUIV_DIR)_fault/check.log 2>&1; then \
	    echo "equivalence proved a netlist with a swapped bypass mux"; exit 1; \
	fi
	@grep "^equivalence: of the functional copy with the gating views not proved" $(EQUIV_DIR)_fault/check.log || \
	    { tail -5 $(EQUIV_DIR)_fault/check.log; echo "equivalence failed, but not on the functional copy"; exit 1; }
	@echo "equivalence rejects the swapped bypass mux, as it must"
else
	@echo "equivalence: $(LAYOUT) has no gating views, so its one-step proof has no netlist step to fault"
endif

equiv-fault-run:
	$(call PROVE_EQUIVALENCE,$(EQUIV_DIR)_fault/swapped.v,$(EQUIV_DIR)_fault/work)

# Sizes the core from the current netlist. The result is committed, and frozen at RTL freeze.
outline: $(SYNTH_NETLIST)
	$(PNR) flow/size_outline.tcl

floorplan: $(FLOW_DIR)/4_power.odb

place: $(FLOW_DIR)/8_detail_place.odb
	@cat $(FLOW_DIR)/reports/placement.txt

# A utilization miss may stand open under its row in signoff/pending (utilization_LAYOUT); every other
# failure fails, and so does a row under which the check passes.
check-floorplan: $(PLACED_DEF)
	-openroad -exit -no_splash -no_init scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan.log 2>&1
	@bash scripts/floorplan_verdict.sh $(FLOW_DIR)/check_floorplan.log $(LAYOUT)

# The check must reject settings that the layout breaks. On the standard outline: channels wider than
# were built. On the compact outline: the standard's starting utilization, and ring bank 0 turned by 90
# degrees in a copy of the placed layout. On the two-macro layout, whose utilization is the standard's:
# the compact's starting utilization, settings that keep no register out of scan, and the ring macro
# turned.
FLOORPLAN_FAULT_DIR = $(FLOW_DIR)/check_floorplan_fault
# the first ring macro by name, which the turned copy turns
TURNED_MACRO := $(if $(filter twomacro,$(LAYOUT)),u_ring.u_bank.u_sram,u_ring.u_bank0.u_sram)
# $(call floorplan_reject,name,environment,FAIL line,what the fault is)
define floorplan_reject
	@mkdir -p $(FLOORPLAN_FAULT_DIR)
	@if $(2) openroad -exit -no_splash -no_init scripts/check_floorplan.tcl > $(FLOORPLAN_FAULT_DIR)/$(1).log 2>&1; then \
	    echo "check_floorplan passed $(4), which it must reject"; exit 1; \
	fi
	@grep "$(3)" $(FLOORPLAN_FAULT_DIR)/$(1).log || \
	    { echo "check_floorplan failed, but not on $(4)"; cat $(FLOORPLAN_FAULT_DIR)/$(1).log; exit 1; }
endef

check-floorplan-fault: $(PLACED_DEF)
ifneq ($(filter compact twomacro,$(LAYOUT)),)
ifeq ($(LAYOUT),compact)
	$(call floorplan_reject,standard_utilization,FLOORPLAN_SETTINGS=tests/cases/floorplan_standard_utilization.tcl,^FAIL  utilization,the standard outline's utilization)
else
	$(call floorplan_reject,compact_utilization,FLOORPLAN_SETTINGS=tests/cases/floorplan_compact_utilization.tcl,^FAIL  utilization,the compact outline's utilization)
	$(call floorplan_reject,no_plain_flops,FLOORPLAN_SETTINGS=tests/cases/floorplan_no_plain_flops.tcl,^FAIL  u_ring.held_valid_q.* not a scan flop,a plain flop that no setting keeps out of scan)
endif
	@mkdir -p $(FLOORPLAN_FAULT_DIR)
	@python3 tests/cases/macro_turned.py $(PLACED_DEF) $(FLOORPLAN_FAULT_DIR)/turned.def $(TURNED_MACRO)
	$(call floorplan_reject,turned,FLOORPLAN_DEF=$(FLOORPLAN_FAULT_DIR)/turned.def,^FAIL  macro $(TURNED_MACRO) is turned,a ring macro turned by 90 degrees)
else
	$(call floorplan_reject,wider_channel,FLOORPLAN_SETTINGS=tests/cases/floorplan_wider_channel.tcl,^FAIL  narrowest channel,channels wider than were built)
endif
	@mkdir -p $(FLOORPLAN_FAULT_DIR)/verdict
	@cd $(FLOORPLAN_FAULT_DIR)/verdict && \
	printf 'ok    scan\nFAIL  utilization 55.00%% before repair\nFLOORPLAN FAIL: 1 checks\n' > miss.log && \
	printf 'ok    scan\nFAIL  narrowest channel\nFAIL  utilization 55.00%% before repair\nFLOORPLAN FAIL: 2 checks\n' > other.log && \
	printf 'ok    scan\nFLOORPLAN PASS\n' > pass.log && \
	printf '# open items of the project\n' > none && \
	printf '# open items of the project\nutilization_$(LAYOUT)  over the outline\n' > row && \
	printf 'utilization_$(LAYOUT)\n' > bare && \
	for run in "miss none" "other row" "pass row" "miss bare"; do \
	    set -- $$run; \
	    if PENDING=$$2 bash $(CURDIR)/scripts/floorplan_verdict.sh $$1.log $(LAYOUT) > $$1.$$2.out 2>&1; then \
	        echo "the floorplan verdict passed $$1.log under pending file $$2, which it must reject"; exit 1; \
	    fi; \
	done && \
	PENDING=row bash $(CURDIR)/scripts/floorplan_verdict.sh miss.log $(LAYOUT) | grep -q '^OPEN  the utilization miss' || \
	    { echo "the floorplan verdict did not leave a utilization miss open under its row"; exit 1; }
	@echo "check_floorplan rejects every bad input for outline $(LAYOUT), as it must"

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

layout-image: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init scripts/layout_image.tcl \
	    > $(FLOW_DIR)/layout_image.log 2>&1 || { tail -20 $(FLOW_DIR)/layout_image.log; exit 1; }

# Trial global route of the placed arrangement, to compare arrangements before the clock tree
.PHONY: trial-route
trial-route: $(FLOW_DIR)/reports/trial_route.txt
	@cat $<

$(FLOW_DIR)/reports/trial_route.txt: flow/trial_route.tcl $(FLOW_DIR)/8_detail_place.odb scripts/congestion_image.py
	@$(PNR) flow/trial_route.tcl > $(FLOW_DIR)/trial_route.log 2>&1 || { tail -20 $(FLOW_DIR)/trial_route.log; exit 1; }
	@python3 scripts/congestion_image.py $(FLOW_DIR)/reports/trial_gcells.csv $(PLACED_DEF) $(FLOW_DIR)/trial_congestion.png \
	    $(foreach master,$(SRAM_MASTERS),$(KIT_REF)/sg13g2_sram/lef/$(master).lef)

flow-ci: place check-floorplan check-floorplan-fault equiv early

# Clock trees, hold repair, routing and finishing
LAYOUT_THREADS ?= 8
BACK_STAGES := \
    9_cts:cts:8_detail_place \
    10_hold:hold:9_cts \
    11_route:route:10_hold \
    11_eco:eco:11_route \
    12_finish:finish:11_eco
ifneq ($(ECO_INNER),1)
$(foreach stage,$(BACK_STAGES),$(eval $(call stage_rule,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(word 3,$(subst :, ,$(stage))))))
endif
$(foreach stage,$(BACK_STAGES),$(eval $(FLOW_DIR)/$(word 1,$(subst :, ,$(stage))).odb: THREADS = $(LAYOUT_THREADS)))

.PHONY: cts hold route eco finish
cts: $(FLOW_DIR)/9_cts.odb
hold: $(FLOW_DIR)/10_hold.odb
route: $(FLOW_DIR)/11_route.odb
eco: $(FLOW_DIR)/11_eco.odb
finish: $(FLOW_DIR)/12_finish.odb

# Final GDS, with the kit's cell and SRAM layouts, and a picture of the routed block
PYTHON_EXE ?= python3
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
LAYOUT_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
FINAL_DEF := $(FLOW_DIR)/12_finish.def
FINAL_GDS := $(FLOW_DIR)/$(TOP).gds

$(FINAL_DEF) $(FLOW_DIR)/12_finish.v: $(FLOW_DIR)/12_finish.odb
	@test -f $@ || { echo "$@: not written by its stage"; exit 1; }

$(FINAL_GDS): $(FINAL_DEF) scripts/stream_gds.py
	$(PYTHON_EXE) scripts/stream_gds.py --def $(FINAL_DEF) --out $@ \
	    --layer-map $(LAYOUT_PLATFORM)/sg13g2.map \
	    --lef $(LAYOUT_PLATFORM)/lef/sg13g2_tech.lef --lef $(LAYOUT_PLATFORM)/lef/sg13g2_stdcell.lef \
	    $(foreach master,$(SRAM_MASTERS),--lef $(KIT_REF)/sg13g2_sram/lef/$(master).lef) \
	    --cells $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	    $(foreach master,$(SRAM_MASTERS),--cells $(KIT_REF)/sg13g2_sram/gds/$(master).gds)

.PHONY: gds final-image
gds: $(FINAL_GDS)

final-image: $(FINAL_DEF)
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init scripts/final_image.tcl \
	    > $(FLOW_DIR)/final_image.log 2>&1 || { tail -20 $(FLOW_DIR)/final_image.log; exit 1; }

# Views for the level above: GDS, abstract, netlist, the constraints of each mode, and a timing model
# and parasitics at each corner, each corner in a session of its own
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
# The two-macro layout has no 140 MHz mode.
VIEW_MODES := func $(if $(filter twomacro,$(LAYOUT)),,func_140) shift
FINAL_ODB := $(FLOW_DIR)/12_finish.odb
VIEW_FILES := $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v \
    $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc) \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(TOP)_$(corner).spef)

$(VIEWS_DIR)/$(TOP).gds: $(FINAL_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(TOP).v: $(FLOW_DIR)/12_finish.v
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(TOP).lef: flow/views_abstract.tcl $(FINAL_ODB) $(FLOW_SCRIPTS)
	@mkdir -p $(VIEWS_DIR)/logs
	@VIEWS_DIR=$(VIEWS_DIR) $(PNR) $< > $(VIEWS_DIR)/logs/abstract.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/abstract.log; exit 1; }

$(VIEWS_DIR)/$(TOP)_%.sdc: flow/views_mode.tcl constraints/%.sdc $(FINAL_ODB) $(FLOW_SCRIPTS)
	@mkdir -p $(VIEWS_DIR)/logs
	@VIEWS_DIR=$(VIEWS_DIR) VIEW_MODE=$* $(PNR) $< > $(VIEWS_DIR)/logs/mode_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/mode_$*.log; exit 1; }

$(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP)_%.spef: flow/views_corner.tcl constraints/func.sdc $(FINAL_ODB) $(FLOW_SCRIPTS)
	@mkdir -p $(VIEWS_DIR)/logs
	@VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$* $(PNR) $< > $(VIEWS_DIR)/logs/corner_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/corner_$*.log; exit 1; }

# Read-back checks: the abstract in OpenROAD against the final DEF, and at each corner the timing model,
# the parasitics and both modes' constraints in OpenSTA on the final netlist.
# $(call check_views,log folder,extra variables)
define check_views
	@mkdir -p $(1)
	@failed=0; \
	$(2) VIEWS_DIR=$(VIEWS_DIR) openroad -exit -no_splash -no_init flow/check_views_lef.tcl > $(1)/check_abstract.log 2>&1; \
	grep -E '^(ok|FAIL|views)' $(1)/check_abstract.log || tail -5 $(1)/check_abstract.log; \
	grep -q '^views abstract: all passed' $(1)/check_abstract.log || failed=1; \
	for corner in $(CHECK_CORNERS); do \
	    log=$(1)/check_timing_$$corner.log; \
	    $(2) VIEWS_DIR=$(VIEWS_DIR) VIEW_MODES="$(strip $(VIEW_MODES))" VIEW_CORNER=$$corner sta -no_splash -exit flow/check_views_timing.tcl > $$log 2>&1; \
	    grep -E '^(ok|FAIL|views)' $$log || tail -5 $$log; \
	    grep -q "^views timing $$corner: all passed" $$log || failed=1; \
	done; \
	[ $$failed -eq 0 ]
endef

.PHONY: views views-fault views-fault-run handoff gds-check gds-check-fault doc-tables
views: CHECK_CORNERS = $(VIEW_CORNERS)
views: $(VIEW_FILES)
	$(call check_views,$(VIEWS_DIR)/logs)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) gds-check

# The GDS read back against the routed DEF: one top cell, the die, and every master with its layout.
GDS_CHECK = $(PYTHON_EXE) scripts/check_gds.py
gds-check: $(VIEWS_DIR)/$(TOP).gds $(FINAL_DEF)
	@mkdir -p $(VIEWS_DIR)/logs
	@$(GDS_CHECK) $(VIEWS_DIR)/$(TOP).gds $(FINAL_DEF) $(TOP) > $(VIEWS_DIR)/logs/check_gds.log 2>&1; status=$$?; \
	cat $(VIEWS_DIR)/logs/check_gds.log; [ $$status -eq 0 ] && grep -q '^gds check: all passed' $(VIEWS_DIR)/logs/check_gds.log

# A GDS without one of the SRAM masters must fail.
gds-check-fault: $(VIEWS_DIR)/$(TOP).gds $(FINAL_DEF)
	@mkdir -p $(VIEWS_FAULT_DIR)
	@$(PYTHON_EXE) tests/cases/gds_missing_sram.py $(VIEWS_DIR)/$(TOP).gds $(VIEWS_FAULT_DIR)/missing_sram.gds
	@if $(GDS_CHECK) $(VIEWS_FAULT_DIR)/missing_sram.gds $(FINAL_DEF) $(TOP) > $(VIEWS_FAULT_DIR)/check_gds.log 2>&1; then \
	    echo "gds check passed a GDS that it must reject"; exit 1; \
	fi
	@grep -q '^FAIL  SRAM master RM_IHPSG13_[^:]*: no cell in the GDS' $(VIEWS_FAULT_DIR)/check_gds.log || \
	    { echo "gds check failed, but not on the missing SRAM"; cat $(VIEWS_FAULT_DIR)/check_gds.log; exit 1; }
	@echo "gds check rejects the GDS without an SRAM master, as it must"

# Hand-off bundle: the views, each read back, and the routed hold cells by class beside them
handoff: views hold-buffers
	@grep -v '^\[' $(CHECKS_DIR)/hold_buffers.log > $(VIEWS_DIR)/$(TOP)_hold_buffers.txt
	@echo "hand-off views in $(VIEWS_DIR)"
	@ls $(VIEWS_DIR)

# Pin and scan chain tables of the integration notes, generated from the views and committed
doc-tables: $(VIEWS_DIR)/$(TOP).lef
	python3 scripts/integration_tables.py $(VIEWS_DIR)/$(TOP).lef $(FLOW_DIR)/reports/scan_chains.txt doc $(LAYOUT_SUFFIX)

# An abstract without adc_clk, a model whose dec_clk arcs hang on dec_ready, parasitics that lack one
# loaded net, and a wrong adc_clk period must each fail. The period is the 140 MHz mode's where the layout
# has one, else the functional mode's.
VIEWS_FAULT_DIR := $(VIEWS_DIR)/fault
PERIOD_FAULT_MODE := $(if $(filter func_140,$(VIEW_MODES)),func_140,func)
PERIOD_FAULT_LINE := $(if $(filter func_140,$(VIEW_MODES)),adc_clk period in the 140 MHz functional SDC,adc_clk period in the functional SDC)
views-fault: CHECK_CORNERS = slow_1p08V_125C
views-fault: $(VIEW_FILES)
	@bash tests/cases/views_faults.sh $(VIEWS_DIR) $(VIEWS_FAULT_DIR) $(TOP) $(PERIOD_FAULT_MODE)
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-fault-run; then \
	    echo "view checks passed faulty views"; exit 1; \
	fi
	@grep -q '^FAIL  113 pins, 114 in the layout; missing {adc_clk}' $(VIEWS_FAULT_DIR)/check_abstract.log && \
	 grep -q '^FAIL  dec_clk arcs' $(VIEWS_FAULT_DIR)/check_timing_slow_1p08V_125C.log && \
	 grep -q '^FAIL  every loaded net annotated' $(VIEWS_FAULT_DIR)/check_timing_slow_1p08V_125C.log && \
	 grep -q '^FAIL  $(PERIOD_FAULT_LINE):' $(VIEWS_FAULT_DIR)/check_timing_slow_1p08V_125C.log || \
	    { echo "view checks failed, but not on each fault"; exit 1; }
	@echo "view checks reject the missing pin, the missing clock arcs, the missing net and the wrong $(PERIOD_FAULT_MODE) period, as they must"

views-fault-run: CHECK_CORNERS = slow_1p08V_125C
views-fault-run:
	$(call check_views,$(VIEWS_FAULT_DIR),VIEW_LEF=$(VIEWS_FAULT_DIR)/$(TOP).lef VIEW_LIB=$(VIEWS_FAULT_DIR)/$(TOP)_slow_1p08V_125C.lib VIEW_SPEF=$(VIEWS_FAULT_DIR)/$(TOP)_slow_1p08V_125C.spef $(if $(filter func_140,$(PERIOD_FAULT_MODE)),VIEW_SDC_140,VIEW_SDC_FUNC)=$(VIEWS_FAULT_DIR)/$(TOP)_$(PERIOD_FAULT_MODE).sdc)
