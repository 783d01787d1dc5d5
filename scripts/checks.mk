# The project's own checks of the targets that sign-off does not measure, each with a run on a bad input
# that must fail. They read what the flow left in build/ and never rebuild it.
#   make clock-report   insertion delay and skew per clock, slow and fast corner
#   make hold-buffers   hold buffers of the routed design by class, and their area share with and without
#                       the spare cells
#   make scan-shift     a pattern through every scan chain of the latest layout netlist
#   make reset-x        four-state reset of the RTL, the synthesized and the latest layout netlist
#   make spare-report   spare cells of the routed layout: contents, area, reach and connections
#   make base-layers-check  the routed layout's components against the committed base-layer digest
#   make path-classes   worst paths by class, with the parasitics of the last sign-off run

include tools/sim.mk

FLOW_DIR ?= build/flow
CHECKS_DIR ?= build/checks
OPENROAD_CHECK = openroad -exit -no_splash -no_init
KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
# the design's SRAM masters, with the cores that their models share
CHECK_SRAM_MODELS = $(foreach master,$(SRAM_MASTERS),$(KIT_REF)/sg13g2_sram/verilog/$(master).v) \
                    $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                    $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
KIT_CELL_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# the latest layout of each kind
CLOCK_DEF ?= $(lastword $(wildcard $(FLOW_DIR)/8_detail_place.def $(FLOW_DIR)/9_cts.def $(FLOW_DIR)/11_route.def \
                                   $(FLOW_DIR)/12_finish.def))
CLOCK_SPEF ?=
CLOCK_CORNERS ?= slow typ fast
HOLD_DEF ?= $(lastword $(wildcard $(FLOW_DIR)/11_route.def $(FLOW_DIR)/12_finish.def))
HOLD_REFERENCE_DEF ?=
# an ECO's table of repairs, whose spare delay cells listed for hold count as hold buffers
HOLD_SPARE_TABLE ?=
LAYOUT_NETLIST ?= $(lastword $(wildcard $(FLOW_DIR)/8_detail_place.v $(FLOW_DIR)/12_finish.v))
SCAN_NETLIST ?= $(LAYOUT_NETLIST)
SCAN_REPORT ?= $(FLOW_DIR)/reports/scan_chains.txt
# registers that the layout's settings keep out of scan
PLAIN_FLOPS = $(shell echo 'source flow/settings.tcl; puts $$scan(plain_flops)' | OUTLINE=$(OUTLINE) tclsh)
RESET_X_NETLISTS ?= $(SYNTH_NETLIST) $(LAYOUT_NETLIST)
RESET_X_PLUSARGS ?=
SPARE_DEF ?= $(FLOW_DIR)/12_finish.def
SPARE_CLOSE_CLUSTER ?= $(if $(filter standard,$(LAYOUT)),r2c4,$(if $(filter compact,$(LAYOUT)),r2c3,r3c2))
BASE_LAYERS_DEF ?= $(FLOW_DIR)/12_finish.def
BASE_LAYERS_DIGEST ?= doc/base_layers$(LAYOUT_SUFFIX).txt

.PHONY: checks checks-fault clock-report clock-report-fault clock-report-slew-fault hold-buffers hold-buffers-fault \
        hold-buffers-spare-fault scan-shift scan-shift-fault scan-shift-plain-fault reset-x reset-x-fault spare-report spare-report-fault \
        spare-image clock-image base-layers base-layers-check base-layers-check-fault

checks: clock-report hold-buffers scan-shift reset-x gate-reset spare-report base-layers-check

checks-fault: clock-report-fault clock-report-slew-fault hold-buffers-fault scan-shift-fault scan-shift-plain-fault \
              scan-shift-gate-fault reset-x-fault gate-reset-fault \
              spare-report-fault base-layers-check-fault

# clock trees
# $(call clock_report,def,log prefix)
define clock_report
	@mkdir -p $(CHECKS_DIR)
	@failed=0; \
	for corner in $(CLOCK_CORNERS); do \
	    log=$(2)_$$corner.log; \
	    CLOCK_DEF=$(1) CLOCK_CORNER=$$corner CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_WORK_DIR=$(dir $(2))clock_$$corner $(OPENROAD_CHECK) scripts/clock_report.tcl \
	        > $$log 2>&1 || failed=1; \
	    grep -E '^(clock|adc_clk|dec_clk|ring_clk|ideal|PASS|FAIL)' $$log || { tail -5 $$log; failed=1; }; \
	    grep -q '^clock report: all passed' $$log || failed=1; \
	done; \
	[ $$failed -eq 0 ]
endef

clock-report:
	$(call clock_report,$(CLOCK_DEF),$(CHECKS_DIR)/clock_report)

# One ring macro's clock arrives four delay cells late, which both limits must catch.
clock-report-fault:
	@mkdir -p $(CHECKS_DIR)/clock_fault
	@CLOCK_FAULT_DEF=$(CHECKS_DIR)/clock_fault/late_sram.def $(PNR) tests/cases/clock_late_sram.tcl \
	    > $(CHECKS_DIR)/clock_fault/build.log 2>&1 || { tail -20 $(CHECKS_DIR)/clock_fault/build.log; exit 1; }
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-report CLOCK_DEF=$(CHECKS_DIR)/clock_fault/late_sram.def CLOCK_CORNERS=slow \
	        CHECKS_DIR=$(CHECKS_DIR)/clock_fault; then \
	    echo "clock report passed a layout that it must reject"; exit 1; \
	fi
	@grep -q '^FAIL  adc_clk slow insertion delay' $(CHECKS_DIR)/clock_fault/clock_report_slow.log && \
	 grep -q '^FAIL  adc_clk slow skew' $(CHECKS_DIR)/clock_fault/clock_report_slow.log || \
	    { echo "clock report failed, but not on the late SRAM clock"; exit 1; }
	@echo "clock report rejects the late SRAM clock, as it must"

# Where the outline sets a clock slew limit, the routed layout with every clock-tree net's capacitance
# multiplied by eight, as if the tree were routed far longer, must break it at the typical corner.
SLEW_LIMITED := $(shell echo 'source flow/settings.tcl; puts [info exists cts(slew_limit_typ)]' | OUTLINE=$(OUTLINE) tclsh 2>/dev/null)
SLEW_FAULT_DIR = $(CHECKS_DIR)/clock_slew_fault
clock-report-slew-fault:
ifeq ($(SLEW_LIMITED),1)
	@mkdir -p $(SLEW_FAULT_DIR)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-report CLOCK_CORNERS=typ \
	    CHECKS_DIR=$(SLEW_FAULT_DIR)/good > $(SLEW_FAULT_DIR)/good.log 2>&1 || { tail -5 $(SLEW_FAULT_DIR)/good.log; exit 1; }
	@$(PYTHON) tests/cases/spef_heavy_clock.py $(SLEW_FAULT_DIR)/good/clock_typ/clock_report.spef \
	    $(SLEW_FAULT_DIR)/heavy.spef 8
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-report CLOCK_SPEF=$(SLEW_FAULT_DIR)/heavy.spef \
	        CLOCK_CORNERS=typ CHECKS_DIR=$(SLEW_FAULT_DIR); then \
	    echo "clock report passed a layout that it must reject"; exit 1; \
	fi
	@grep '^FAIL  clock-net slew typ' $(SLEW_FAULT_DIR)/clock_report_typ.log || \
	    { echo "clock report failed, but not on the clock-net slew"; exit 1; }
	@echo "clock report rejects the heavy clock nets, as it must"
else
	@echo "clock report: outline $(LAYOUT) sets no clock slew limit"
endif

# hold buffers
hold-buffers:
	@mkdir -p $(CHECKS_DIR)
	@if [ -z "$(HOLD_DEF)" ]; then echo "FAIL  no routed layout in $(FLOW_DIR)"; exit 1; fi
	@HOLD_DEF=$(HOLD_DEF) HOLD_REFERENCE_DEF=$(HOLD_REFERENCE_DEF) HOLD_SPARE_TABLE="$(HOLD_SPARE_TABLE)" \
	    $(OPENROAD_CHECK) scripts/hold_buffers.tcl \
	    > $(CHECKS_DIR)/hold_buffers.log 2>&1; status=$$?; \
	grep -v '^\[' $(CHECKS_DIR)/hold_buffers.log; \
	[ $$status -eq 0 ] && grep -q '^hold buffers: all passed' $(CHECKS_DIR)/hold_buffers.log

# Hold repair with a 1.5 ns margin buffers nearly every shift path, far past the area share.
hold-buffers-fault:
	@mkdir -p $(CHECKS_DIR)/hold_fault
	@HOLD_FAULT_DEF=$(CHECKS_DIR)/hold_fault/over_repaired.def $(PNR) tests/cases/hold_over_repair.tcl \
	    > $(CHECKS_DIR)/hold_fault/repair.log 2>&1 || { tail -20 $(CHECKS_DIR)/hold_fault/repair.log; exit 1; }
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) hold-buffers HOLD_DEF=$(CHECKS_DIR)/hold_fault/over_repaired.def \
	        CHECKS_DIR=$(CHECKS_DIR)/hold_fault; then \
	    echo "hold buffer check passed a layout that it must reject"; exit 1; \
	fi
	@grep -q '^FAIL  hold buffers' $(CHECKS_DIR)/hold_fault/hold_buffers.log || \
	    { echo "hold buffer check failed, but not on the area share"; exit 1; }
	@echo "hold buffer check rejects the over-repaired layout, as it must"

# A repairs table that lists a spare NAND gate for hold, which no hold buffer can be.
hold-buffers-spare-fault:
	@mkdir -p $(CHECKS_DIR)/hold_spare_fault
	@printf 'signal instance pin net\nhold spare_r0c0_nand2 A spare_r0c0_low2\n' > $(CHECKS_DIR)/hold_spare_fault/repairs.txt
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) hold-buffers \
	        HOLD_SPARE_TABLE=$(CHECKS_DIR)/hold_spare_fault/repairs.txt CHECKS_DIR=$(CHECKS_DIR)/hold_spare_fault \
	        > /dev/null 2>&1; then \
	    echo "hold buffer check passed a NAND gate listed for hold"; exit 1; \
	fi
	@grep '^FAIL  spare hold cell: spare_r0c0_nand2, listed for hold, is no buffer' \
	    $(CHECKS_DIR)/hold_spare_fault/hold_buffers.log || \
	    { grep FAIL $(CHECKS_DIR)/hold_spare_fault/hold_buffers.log; echo "hold buffer check failed, but not on the NAND gate"; exit 1; }
	@echo "hold buffer check rejects the NAND gate listed for hold, as it must"

# scan shift
scan-shift:
	@THREADS=$(THREADS) PLAIN_FLOPS="$(PLAIN_FLOPS)" scripts/scan_shift.sh $(SCAN_NETLIST) $(SCAN_REPORT) $(CHECKS_DIR)/scan

# A netlist whose chain skips one flop must show that chain one flop short.
scan-shift-fault:
	@mkdir -p $(CHECKS_DIR)/scan_fault
	@python3 tests/cases/scan_skip_flop.py $(SCAN_NETLIST) $(CHECKS_DIR)/scan_fault/skipped.v
	@if THREADS=$(THREADS) PLAIN_FLOPS="$(PLAIN_FLOPS)" scripts/scan_shift.sh $(CHECKS_DIR)/scan_fault/skipped.v $(SCAN_REPORT) \
	        $(CHECKS_DIR)/scan_fault > $(CHECKS_DIR)/scan_fault/check.log 2>&1; then \
	    cat $(CHECKS_DIR)/scan_fault/check.log; echo "scan shift passed a chain that skips a flop"; exit 1; \
	fi
	@grep -E '^FAIL chain [0-9]+: [0-9]+ flops between' $(CHECKS_DIR)/scan_fault/check.log || \
	    { cat $(CHECKS_DIR)/scan_fault/check.log; echo "scan shift failed, but not on the chain length"; exit 1; }
	@echo "scan shift rejects the short chain, as it must"

# The wrong list of registers kept out of scan: none where the layout keeps one (its plain flop must then
# fail), and a register that the netlist lacks where it keeps none.
scan-shift-plain-fault:
	@mkdir -p $(CHECKS_DIR)/scan_plain_fault
	@if [ -n "$(strip $(PLAIN_FLOPS))" ]; then wrong=; expect='is on no chain and kept out of scan by no setting'; \
	 else wrong=u_ring.no_such_q; expect='has no plain flop u_ring.no_such_q'; fi; \
	if THREADS=$(THREADS) PLAIN_FLOPS="$$wrong" scripts/scan_shift.sh $(SCAN_NETLIST) $(SCAN_REPORT) \
	        $(CHECKS_DIR)/scan_plain_fault > $(CHECKS_DIR)/scan_plain_fault/check.log 2>&1; then \
	    echo "scan shift passed a wrong list of plain flops"; exit 1; \
	fi; \
	grep "^FAIL .*$$expect" $(CHECKS_DIR)/scan_plain_fault/check.log || \
	    { cat $(CHECKS_DIR)/scan_plain_fault/check.log; echo "scan shift failed, but not on the plain flops"; exit 1; }
	@echo "scan shift rejects the wrong list of plain flops, as it must"

# four-state reset
# $(call reset_x,simulation command,files,log): runs the bench and judges its log
define reset_x
start=$$(date +%s); \
$(call $(1),reset_x_tb,$(CHECK_SRAM_MODELS) $(2) tests/gates/reset_x_tb.sv $(RESET_X_PLUSARGS)) > $(3) 2>&1; \
status=$$?; \
echo "$(3): $$(( $$(date +%s) - start )) s"; \
grep -E '^(PASS|FAIL|RESET X)' $(3); \
if [ $$status -ne 0 ] || ! grep -q '^RESET X PASS' $(3) || grep -q '^FAIL' $(3); then \
    tail -3 $(3); echo "FAIL four-state reset, $(3)"; exit 1; \
fi
endef

reset-x:
	@mkdir -p $(CHECKS_DIR)
	@$(call reset_x,SIMULATE_FOUR_STATE,sim/cells/sg13g2_mux2_2.v sim/cells/sg13g2_slgcp_1.v $(RTL_FILES),$(CHECKS_DIR)/reset_x_rtl.log)
	@for netlist in $(RESET_X_NETLISTS); do \
	    [ -s $$netlist ] || { echo "FAIL missing netlist $$netlist"; exit 1; }; \
	    log=$(CHECKS_DIR)/reset_x_$$(basename $$netlist .v).log; \
	    $(call reset_x,SIMULATE_FOUR_STATE_NETLIST,$(KIT_CELL_MODELS) $$netlist,$$log); \
	done

# With adc_rst_n never asserted, the outputs of its domain stay unknown.
reset-x-fault:
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reset-x RESET_X_NETLISTS= RESET_X_PLUSARGS=+omit=adc_rst_n \
	        CHECKS_DIR=$(CHECKS_DIR)/reset_fault > /dev/null 2>&1; then \
	    echo "four-state reset check passed a run without adc_rst_n"; exit 1; \
	fi
	@grep '^FAIL servo_lock' $(CHECKS_DIR)/reset_fault/reset_x_rtl.log || \
	    { echo "four-state reset check failed, but not on servo_lock"; exit 1; }
	@echo "four-state reset check rejects the run without adc_rst_n, as it must"

# spare cells
spare-report:
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/spare_report.py $(SPARE_DEF) $(CHECKS_DIR)/spares.txt

# $(call spare_fault,generator,case,FAIL line,what that line is about)
define spare_fault
	@$(PYTHON) $(1) $(SPARE_DEF) $(CHECKS_DIR)/spare_fault/$(2).def > $(CHECKS_DIR)/spare_fault/$(2).log 2>&1 || \
	    { cat $(CHECKS_DIR)/spare_fault/$(2).log; exit 1; }
	@cat $(CHECKS_DIR)/spare_fault/$(2).log
	@if $(PYTHON) scripts/spare_report.py $(CHECKS_DIR)/spare_fault/$(2).def $(CHECKS_DIR)/spare_fault/$(2).txt \
	        > /dev/null 2>&1; then \
	    echo "spare report passed the $(2) layout, which it must reject"; exit 1; \
	fi
	@grep -E '$(3)' $(CHECKS_DIR)/spare_fault/$(2).txt || \
	    { grep '^FAIL' $(CHECKS_DIR)/spare_fault/$(2).txt; echo "spare report failed, but not on $(4)"; exit 1; }
endef

# Without the cluster whose loss leaves a site farthest out, the reach limit must break; without every
# other cluster, the spare area's share. A spare nand2 whose output drives its cluster's buf0 must break
# the open-output rule, a spare flop whose scan input passes its cluster's inverter the scan rule, and a
# spare flop whose output also drives its cluster's buf0 the rule that the output only feeds the chain.
spare-report-fault:
	@mkdir -p $(CHECKS_DIR)/spare_fault
	$(call spare_fault,tests/cases/spare_cluster_removed.py,cluster_removed,^FAIL  farthest site,the farthest site)
	$(call spare_fault,tests/cases/spare_cluster_removed.py --half,clusters_halved,^FAIL  spare area [0-9.]+% of the standard-cell area,the spare area)
	$(call spare_fault,tests/cases/spare_gate_loaded.py,gate_loaded,^FAIL  gate output open: spare_r[0-9]+c[0-9]+_nand2 Y drives,the nand2 output)
	$(call spare_fault,tests/cases/spare_scan_inverted.py,scan_inverted,^FAIL  flop SCD from the previous scan flop: spare_r[0-9]+c[0-9]+_flop_adc0 SCD .* odd number of inverters,the inverted scan input)
	$(call spare_fault,tests/cases/spare_flop_loaded.py,flop_loaded,^FAIL  flop Q to the next scan input only: spare_r[0-9]+c[0-9]+_flop_adc0 Q reaches .*_buf0 A,the loaded flop output)
	@echo "spare report rejects the layout without a cluster, the one without half of them, the loaded nand2, the inverted scan input and the loaded flop output, as it must"

# Pictures of the spare cells, committed: the whole block and a close view of one cluster.
SPARE_IMAGES = doc/images/spares_routed$(LAYOUT_SUFFIX).png doc/images/spares_close$(LAYOUT_SUFFIX).png

# The routed standard layout's clock trees and gates (doc/images/clock_tree.png)
clock-image:
	@mkdir -p $(CHECKS_DIR) doc/images
	@CLOCK_IMAGE_DEF=$(FLOW_DIR)/12_finish.def CLOCK_IMAGE=doc/images/clock_tree$(LAYOUT_SUFFIX).png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD_CHECK) scripts/clock_image.tcl > $(CHECKS_DIR)/clock_image.log 2>&1 || \
	    { tail -20 $(CHECKS_DIR)/clock_image.log; exit 1; }
	@grep '^clock image' $(CHECKS_DIR)/clock_image.log

spare-image:
	@mkdir -p $(CHECKS_DIR) doc/images
	@rm -f $(SPARE_IMAGES)
	@SPARE_DEF=$(SPARE_DEF) SPARE_CLOSE_CLUSTER=$(SPARE_CLOSE_CLUSTER) SPARE_IMAGE_DIR=doc/images SPARE_IMAGE_SUFFIX=$(LAYOUT_SUFFIX) QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD_CHECK) scripts/spare_image.tcl > $(CHECKS_DIR)/spare_image.log 2>&1 || \
	    { tail -20 $(CHECKS_DIR)/spare_image.log; exit 1; }
	@grep '^spare image' $(CHECKS_DIR)/spare_image.log
	@for image in $(SPARE_IMAGES); do \
	    [ -s $$image ] || { echo "FAIL  no picture $$image"; exit 1; }; \
	done

# base layers
# The digest is committed. A metal-only fix must leave every component where it was.
base-layers:
	@$(PYTHON) scripts/base_layers.py write $(BASE_LAYERS_DEF) $(BASE_LAYERS_DIGEST)

base-layers-check:
	@$(PYTHON) scripts/base_layers.py check $(BASE_LAYERS_DEF) $(BASE_LAYERS_DIGEST)

# One fill cell moved by one site, checked against the digest of the layout it was copied from.
base-layers-check-fault:
	@mkdir -p $(CHECKS_DIR)/base_fault
	@$(PYTHON) scripts/base_layers.py write $(BASE_LAYERS_DEF) $(CHECKS_DIR)/base_fault/base_layers.txt
	@$(PYTHON) tests/cases/base_layers_fill_moved.py $(BASE_LAYERS_DEF) $(CHECKS_DIR)/base_fault/fill_moved.def
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) base-layers-check \
	        BASE_LAYERS_DEF=$(CHECKS_DIR)/base_fault/fill_moved.def BASE_LAYERS_DIGEST=$(CHECKS_DIR)/base_fault/base_layers.txt \
	        > $(CHECKS_DIR)/base_fault/check.log 2>&1; then \
	    cat $(CHECKS_DIR)/base_fault/check.log; echo "base layer check passed a moved fill cell"; exit 1; \
	fi
	@grep -E '^FAIL  base layers: sg13g2_fill_[0-9]+: [0-9]+ components in both, placed otherwise' \
	    $(CHECKS_DIR)/base_fault/check.log && \
	 grep '^FAIL  base layers: first differing component' $(CHECKS_DIR)/base_fault/check.log || \
	    { cat $(CHECKS_DIR)/base_fault/check.log; echo "base layer check failed, but not on the moved fill cell"; exit 1; }
	@echo "base layer check rejects the moved fill cell, as it must"

# worst paths by class
SIGNOFF_PARASITICS ?= build/signoff/$(TOP)$(LAYOUT_SUFFIX)/parasitics
.PHONY: path-classes
path-classes:
	@bash scripts/path_classes.sh $(lastword $(wildcard $(FLOW_DIR)/12_finish.def)) $(SIGNOFF_PARASITICS) $(CHECKS_DIR)/paths \
	    $(if $(filter func_140,$(VIEW_MODES)),func_140,func)
