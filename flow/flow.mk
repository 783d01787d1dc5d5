# Synthesis and layout to GDS, and the checks that CI runs on them

DESIGN_JSON ?= design.json
TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])' 2>/dev/null)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)

THREADS ?= 4
SYNTH_DIR ?= build/synth
FLOW_DIR ?= build/flow
SYNTH_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
OUTLINE ?= flow/outline.tcl
PLACED_DEF := $(FLOW_DIR)/8_detail_place.def
SIGNOFF_CONFIG ?= signoff/$(TOP).toml

EQUIV_DIR ?= build/equiv

export THREADS FLOW_DIR SYNTH_NETLIST OUTLINE

FLOW_SCRIPTS := flow/settings.tcl flow/common.tcl
CONSTRAINTS := constraints/flow.sdc constraints/func.sdc

# stage, script, stage it starts from
STAGES := \
    1_floorplan:floorplan: \
    2_macros:macros:1_floorplan \
    3_pins:pins:2_macros \
    4_power:power:3_pins \
    5_scan_swap:scan_swap:4_power \
    6_global_place:global_place:5_scan_swap \
    7_scan_stitch:scan_stitch:6_global_place \
    8_detail_place:detail_place:7_scan_stitch

define stage_rule
$(FLOW_DIR)/$(1).odb: flow/$(2).tcl $(if $(3),$(FLOW_DIR)/$(3).odb,$(SYNTH_NETLIST) $(OUTLINE)) $(FLOW_SCRIPTS) $(CONSTRAINTS)
	@mkdir -p $(FLOW_DIR)
	@echo "layout: $(1)"
	@$$(PNR) flow/$(2).tcl > $(FLOW_DIR)/$(1).log 2>&1 || { tail -20 $(FLOW_DIR)/$(1).log; exit 1; }
endef
$(foreach stage,$(STAGES),$(eval $(call stage_rule,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(word 3,$(subst :, ,$(stage))))))

$(PLACED_DEF) $(FLOW_DIR)/8_detail_place.v: $(FLOW_DIR)/8_detail_place.odb

.PHONY: synth outline floorplan place equiv check-floorplan check-floorplan-fault flow-ci early layout-image

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(SYNTH_SCRIPT) $(RTL_FILES) $(DESIGN_JSON) $(CONSTRAINTS)
	$(SYNTHESIZE)

# The last netlist of the flow against the RTL.
equiv: $(FLOW_DIR)/8_detail_place.v $(EQUIV_FILES)
	$(PROVE_EQUIVALENCE)

# Sizes the core from the current netlist. The result is committed, and frozen at RTL freeze.
outline: $(SYNTH_NETLIST)
	$(PNR) flow/size_outline.tcl

floorplan: $(FLOW_DIR)/4_power.odb

place: $(FLOW_DIR)/8_detail_place.odb
	@cat $(FLOW_DIR)/reports/placement.txt

check-floorplan: $(PLACED_DEF)
	openroad -exit -no_splash -no_init scripts/check_floorplan.tcl \
	    > $(FLOW_DIR)/check_floorplan.log 2>&1 || { cat $(FLOW_DIR)/check_floorplan.log; exit 1; }
	@tail -1 $(FLOW_DIR)/check_floorplan.log

# The check must reject settings that the layout breaks, here channels wider than were built.
check-floorplan-fault: $(PLACED_DEF)
	@if FLOORPLAN_SETTINGS=tests/cases/floorplan_wider_channel.tcl openroad -exit -no_splash -no_init \
	        scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan_fault.log 2>&1; then \
	    echo "check_floorplan passed settings that it must reject"; exit 1; \
	fi
	@grep "FAIL  narrowest channel" $(FLOW_DIR)/check_floorplan_fault.log || \
	    { echo "check_floorplan failed, but not on the channels"; cat $(FLOW_DIR)/check_floorplan_fault.log; exit 1; }

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

layout-image: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init scripts/layout_image.tcl \
	    > $(FLOW_DIR)/layout_image.log 2>&1 || { tail -20 $(FLOW_DIR)/layout_image.log; exit 1; }

flow-ci: place check-floorplan check-floorplan-fault equiv early

# Clock trees, hold repair, routing and finishing
LAYOUT_THREADS ?= 8
BACK_STAGES := \
    9_cts:cts:8_detail_place \
    10_hold:hold:9_cts \
    11_route:route:10_hold \
    12_finish:finish:11_route
$(foreach stage,$(BACK_STAGES),$(eval $(call stage_rule,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(word 3,$(subst :, ,$(stage))))))
$(foreach stage,$(BACK_STAGES),$(eval $(FLOW_DIR)/$(word 1,$(subst :, ,$(stage))).odb: THREADS = $(LAYOUT_THREADS)))

.PHONY: cts hold route finish
cts: $(FLOW_DIR)/9_cts.odb
hold: $(FLOW_DIR)/10_hold.odb
route: $(FLOW_DIR)/11_route.odb
finish: $(FLOW_DIR)/12_finish.odb

# Final GDS, with the kit's cell and SRAM layouts, and a picture of the routed block
PYTHON_EXE ?= python3
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
LAYOUT_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_MASTERS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
FINAL_DEF := $(FLOW_DIR)/12_finish.def
FINAL_GDS := $(FLOW_DIR)/$(TOP).gds

$(FINAL_DEF) $(FLOW_DIR)/12_finish.v: $(FLOW_DIR)/12_finish.odb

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
