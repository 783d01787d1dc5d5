# Workload power of a routed layout by class, unit and enable group, from a sign-off run
#   make power-classes   class, unit, tree and clock-gate tables of POWER_RUN (one or more sign-off folders)
#   make enable-slack    each enable group's setup slack through its select at 140 MHz, slow corner

POWER_RUN ?= build/signoff/butterwort_tr
POWER_NETLIST ?= build/flow/12_finish.v
POWER_SPEF ?= build/views/butterwort_tr_slow_1p08V_125C.spef
POWER_OUT ?= build/power
POWER_NAME ?= $(notdir $(firstword $(POWER_RUN)))
POWER_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
POWER_SRAM_LIBS = $(foreach master,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist, \
                    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(master)_slow_1p08V_125C.lib)
POWER_ARGS = $(foreach run,$(POWER_RUN),--instances $(run)/power/instances.tsv \
               --activity $(run)/activity/activity.tcl --report $(run)/report.json) \
             --netlist $(POWER_NETLIST) \
             --liberty $(POWER_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(foreach lib,$(POWER_SRAM_LIBS),--liberty $(lib)) \
             --typical-liberty $(POWER_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
             --run $(POWER_NAME) --out $(POWER_OUT)

.PHONY: power-classes enable-slack

# The groups come first, since the timer needs their pins and the tables need the timer's slacks.
$(POWER_OUT)/enable_groups.csv: scripts/power_classes.py
	python3 scripts/power_classes.py $(POWER_ARGS) --groups-only

enable-slack: $(POWER_OUT)/enable_groups.csv
	SLACK_NETLIST=$(POWER_NETLIST) SLACK_SPEF=$(POWER_SPEF) SLACK_GROUPS=$< \
	SLACK_OUT=$(POWER_OUT)/enable_slack.csv sta -no_splash -exit scripts/enable_slack.tcl \
	    > $(POWER_OUT)/enable_slack.log 2>&1 || { tail -20 $(POWER_OUT)/enable_slack.log; exit 1; }
	@grep '^enable slack' $(POWER_OUT)/enable_slack.log

power-classes: enable-slack
	python3 scripts/power_classes.py $(POWER_ARGS) --slack $(POWER_OUT)/enable_slack.csv
