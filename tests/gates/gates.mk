# Checks of the clock gates inferred at synthesis, in scan shift and in reset
#   make scan-shift-gate-fault  one inferred gate without its test enable must break a scan chain
#   make reset-gates            every flop in reset holds its reset value, from random start values
#   make reset-gates-fault      one inferred gate shut in reset must leave its flops unreset
#   make gate-reset             which gates are shut in reset, and every flop behind one reset by its own domain
#   make gate-reset-fault       a flop there with its reset tied off, and a gate without its test enable, must fail

RESET_GATES_NETLIST ?= $(LAYOUT_NETLIST)
RESET_GATES_SEED ?= 5
GATES_LIBERTY = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: scan-shift-gate-fault reset-gates reset-gates-fault gate-reset gate-reset-fault

# scan shift through a gate without its test enable
scan-shift-gate-fault:
ifeq ($(GATING_VIEWS),)
	@echo "scan shift: $(LAYOUT) has no inferred clock gate to take the test enable from"
else
	@mkdir -p $(CHECKS_DIR)/scan_gate_fault
	@$(PYTHON) tests/cases/scan_gate_test_enable.py $(SCAN_NETLIST) $(GATES_LIBERTY) $(CHECKS_DIR)/scan_gate_fault/no_test_enable.v \
	    --macros $(SRAM_MASTERS)
	@if THREADS=$(THREADS) PLAIN_FLOPS="$(PLAIN_FLOPS)" scripts/scan_shift.sh $(CHECKS_DIR)/scan_gate_fault/no_test_enable.v \
	        $(SCAN_REPORT) $(CHECKS_DIR)/scan_gate_fault > $(CHECKS_DIR)/scan_gate_fault/check.log 2>&1; then \
	    cat $(CHECKS_DIR)/scan_gate_fault/check.log; echo "scan shift passed a clock gate without its test enable"; exit 1; \
	fi
	@grep -E '^FAIL chain [0-9]+: the pattern never reaches' $(CHECKS_DIR)/scan_gate_fault/check.log || \
	    { cat $(CHECKS_DIR)/scan_gate_fault/check.log; echo "scan shift failed, but not on a broken chain"; exit 1; }
	@echo "scan shift rejects the clock gate without its test enable, as it must"
endif

# two-state reset with every gate as synthesized
# $(call reset_gates,netlist,work folder)
define reset_gates
	@mkdir -p $(2)
	@[ -s $(1) ] || { echo "FAIL missing netlist $(1)"; exit 1; }
	@cells=$$(grep -o -E '^\s*sg13g2_\w+' $(1) | sort -u | tr -d ' '); \
	$(PYTHON) scripts/liberty_models.py $(GATES_LIBERTY) --output $(2)/cells.v --skip sg13g2_slgcp_1 --require $$cells \
	    > $(2)/models.log 2>&1 || { cat $(2)/models.log; echo "FAIL cell models"; exit 1; }
	@$(PYTHON) scripts/gated_flops.py prepare $(1) $(2)/cells.v $(2) || { echo "FAIL no flop list for $(1)"; exit 1; }
	@start=$$SECONDS; \
	verilator --binary --timing -j $(THREADS) --top-module reset_gates_tb --timescale 1ns/1ps -DFUNCTIONAL \
	    -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique -Mdir $(2)/obj \
	    $(CHECK_SRAM_MODELS) $(2)/check_cells.v sim/cells/sg13g2_slgcp_1.v $(2)/netlist.v tests/gates/reset_gates_tb.sv \
	    > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; echo "FAIL the simulator could not build $(1)"; exit 1; }; \
	echo "built in $$((SECONDS - start)) s"
	@start=$$SECONDS; \
	$(2)/obj/Vreset_gates_tb +verilator+rand+reset+2 +verilator+seed+$(RESET_GATES_SEED) > $(2)/run.log 2>&1; \
	status=$$?; \
	echo "simulated in $$((SECONDS - start)) s"; \
	$(PYTHON) scripts/gated_flops.py report $(2) $(2)/run.log > $(2)/report.log 2>&1; \
	judged=$$?; \
	cat $(2)/report.log; \
	if [ $$status -ne 0 ] || [ $$judged -ne 0 ] || ! grep -q '^RESET GATES RUN' $(2)/run.log \
	        || ! grep -q '^RESET GATES PASS' $(2)/report.log; then \
	    tail -3 $(2)/run.log; echo "FAIL reset gates, $(1)"; exit 1; \
	fi
endef

reset-gates:
	$(call reset_gates,$(RESET_GATES_NETLIST),$(CHECKS_DIR)/reset_gates)

# One inferred gate whose GATE is ANDed with its domain's rst_out_n never opens in reset, so its flops
# keep their start values and each flop that started at 1 must fail. Other gates' failures on the same
# netlist are the good run's own and are left to it.
reset-gates-fault:
ifeq ($(GATING_VIEWS),)
	@echo "reset gates: $(LAYOUT) has no inferred clock gate to shut"
else
	@mkdir -p $(CHECKS_DIR)/reset_gates_fault
	@$(PYTHON) tests/cases/reset_gate_shut.py $(RESET_GATES_NETLIST) $(CHECKS_DIR)/reset_gates_fault/shut.v \
	    > $(CHECKS_DIR)/reset_gates_fault/shut.log || { cat $(CHECKS_DIR)/reset_gates_fault/shut.log; exit 1; }
	@head -1 $(CHECKS_DIR)/reset_gates_fault/shut.log
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reset-gates \
	        RESET_GATES_NETLIST=$(CHECKS_DIR)/reset_gates_fault/shut.v CHECKS_DIR=$(CHECKS_DIR)/reset_gates_fault \
	        > $(CHECKS_DIR)/reset_gates_fault/check.log 2>&1; then \
	    cat $(CHECKS_DIR)/reset_gates_fault/check.log; echo "reset gate check passed a gate shut in reset"; exit 1; \
	fi
	@gate=$$(head -1 $(CHECKS_DIR)/reset_gates_fault/shut.log | cut -d: -f1); \
	failed=$$(grep -E '^FAIL .* holds [01] with its reset asserted, behind ' $(CHECKS_DIR)/reset_gates_fault/check.log \
	    | awk -v gate="$$gate" '$$NF == gate'); \
	strays=$$(echo "$$failed" | awk 'NF {print $$2}' | grep -v -x -F -f <(tail -n +2 $(CHECKS_DIR)/reset_gates_fault/shut.log | tr -d ' ')); \
	if [ -z "$$failed" ] || [ -n "$$strays" ]; then \
	    cat $(CHECKS_DIR)/reset_gates_fault/check.log; echo "reset gate check failed, but not on the flops of $$gate"; exit 1; \
	fi; \
	echo "$$failed"; \
	echo "reset gate check rejects $$gate shut in reset, as it must"
endif

# gates in reset
# $(call gate_reset,netlist,work folder): the check's log is left in the folder with its tables
gate_reset = $(PYTHON) scripts/gate_reset.py $(1) $(GATES_LIBERTY) $(2) --macros $(SRAM_MASTERS) \
    $(if $(GATING_VIEWS),,--rtl-gates-only) > $(2)/check.log 2>&1

gate-reset:
	@mkdir -p $(CHECKS_DIR)/gate_reset
	@[ -s "$(LAYOUT_NETLIST)" ] || { echo "FAIL missing netlist $(LAYOUT_NETLIST)"; exit 1; }
	@$(call gate_reset,$(LAYOUT_NETLIST),$(CHECKS_DIR)/gate_reset); status=$$?; \
	cat $(CHECKS_DIR)/gate_reset/check.log; exit $$status

# $(call gate_reset_fault,case,writer and its options,what the one failure names)
# The case's writer names the flop or gate that it broke on its first line, and the check must fail on
# exactly one line, which names it.
GATE_RESET_FAULT_DIR = $(CHECKS_DIR)/gate_reset_fault
define gate_reset_fault
	@mkdir -p $(GATE_RESET_FAULT_DIR)/$(1)
	@$(PYTHON) $(2) $(LAYOUT_NETLIST) $(GATES_LIBERTY) $(GATE_RESET_FAULT_DIR)/$(1).v --macros $(SRAM_MASTERS) \
	    > $(GATE_RESET_FAULT_DIR)/$(1).log 2>&1 || { cat $(GATE_RESET_FAULT_DIR)/$(1).log; exit 1; }
	@head -1 $(GATE_RESET_FAULT_DIR)/$(1).log
	@if $(call gate_reset,$(GATE_RESET_FAULT_DIR)/$(1).v,$(GATE_RESET_FAULT_DIR)/$(1)); then \
	    cat $(GATE_RESET_FAULT_DIR)/$(1)/check.log; echo "gate reset check passed the $(1) case"; exit 1; \
	fi
	@name=$$(sed -n '1s/: .*//p' $(GATE_RESET_FAULT_DIR)/$(1).log); \
	grep '^FAIL' $(GATE_RESET_FAULT_DIR)/$(1)/check.log | awk -v expected="FAIL $(3) $$name" \
	    '{ failed++; named += index($$0, expected " ") == 1 || index($$0, expected ":") == 1 } END { exit !(failed == 1 && named == 1) }' || \
	    { cat $(GATE_RESET_FAULT_DIR)/$(1)/check.log; echo "gate reset check failed, but not on $(3) $$name alone"; exit 1; }
	@grep '^FAIL' $(GATE_RESET_FAULT_DIR)/$(1)/check.log
endef

# A flop behind the first gate shut in reset with its RESET_B on a tie-high cell, then on 1'b1, and one
# inferred gate with its SCE tied low. Without inferred gates the flop is behind one of the RTL's gates.
gate-reset-fault:
	@[ -s "$(LAYOUT_NETLIST)" ] || { echo "FAIL missing netlist $(LAYOUT_NETLIST)"; exit 1; }
	$(call gate_reset_fault,reset_tie_cell,tests/cases/gate_reset_tied.py,flop)
	$(call gate_reset_fault,reset_literal,tests/cases/gate_reset_tied.py --literal,flop)
ifeq ($(GATING_VIEWS),)
	@echo "gate reset check rejects the flop with its reset tied off, as it must ($(LAYOUT) has no inferred clock gate to take the test enable from)"
else
	$(call gate_reset_fault,no_test_enable,tests/cases/scan_gate_test_enable.py,gate)
	@echo "gate reset check rejects the flop with its reset tied off and the gate without its test enable, as it must"
endif
