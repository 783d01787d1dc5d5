# Checks of the clock gates, in scan shift and in reset
#   make scan-shift-gate-fault  one inferred gate without its test enable must break a scan chain
#   make gate-reset             which gates are shut in reset, and every flop behind one reset by its own domain
#   make gate-reset-fault       a flop there with its reset tied off, and a gate without its test enable, must fail

GATES_LIBERTY = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: scan-shift-gate-fault gate-reset gate-reset-fault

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
