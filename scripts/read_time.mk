# Read time of the ring macros, a check of the project's own that sign-off does not make
#   make read-time CONFIG=name  one sign-off configuration, on the layout folders its [files] name
#   make read-time-all          all five configurations; one whose layout is missing fails
#   make read-time-fault        a layout against a period that its ring macros cannot meet, which must fail
# READ_TIME_ROOT holds the layout folders (flow, views, flow_compact, views_compact, ...) in place of build/.
# FLOW_DIR, VIEWS_DIR or LAYOUT on the command line take the place of one configuration's folders.

READ_TIME_CONFIGS = butterwort_tr butterwort_tr_140 butterwort_tr_compact butterwort_tr_compact_140 \
                    butterwort_tr_twomacro
READ_TIME_ROOT ?= build
READ_TIME_DIR ?= build/read_time
READ_TIME = $(PYTHON) scripts/read_time.py --root $(READ_TIME_ROOT)

layout_given = $(or $(call given,$(1)),$(call given,LAYOUT))
READ_TIME_FOLDERS = $(if $(call layout_given,FLOW_DIR),--flow-dir $(FLOW_DIR)) \
                    $(if $(call layout_given,VIEWS_DIR),--views-dir $(VIEWS_DIR))

.PHONY: read-time read-time-all read-time-fault

read-time:
	@[ -n "$(CONFIG)" ] || { echo "FAIL  no configuration named: make read-time CONFIG=name"; exit 1; }
	@$(READ_TIME) signoff/$(CONFIG).toml $(READ_TIME_FOLDERS) --out $(READ_TIME_DIR)

read-time-all:
	@failed=; \
	for config in $(READ_TIME_CONFIGS); do \
	    $(READ_TIME) signoff/$$config.toml --out $(READ_TIME_DIR) || failed="$$failed $$config"; \
	done; \
	[ -z "$$failed" ] || { echo "read time: FAIL in$$failed"; exit 1; }; \
	echo "read time: all $(words $(READ_TIME_CONFIGS)) configurations passed"

# A layout judged against a period that its ring macros' read does not fit in
READ_TIME_FAULT = signoff/butterwort_tr_twomacro.toml --period 7.142
READ_TIME_FAULT_DIR = $(READ_TIME_DIR)/fault

read-time-fault:
	@mkdir -p $(READ_TIME_FAULT_DIR)
	@if $(READ_TIME) $(READ_TIME_FAULT) --out $(READ_TIME_FAULT_DIR) > $(READ_TIME_FAULT_DIR)/check.log 2>&1; then \
	    cat $(READ_TIME_FAULT_DIR)/check.log; echo "read time check passed a read longer than the period"; exit 1; \
	fi
	@grep -E '^FAIL  u_ring\.u_bank[0-9]*\.u_sram  .* margin -[0-9.]+ ns$$' $(READ_TIME_FAULT_DIR)/check.log && \
	 grep -E '^read time \S+: FAIL, [0-9]+ ring macros, worst margin -' $(READ_TIME_FAULT_DIR)/check.log || \
	    { cat $(READ_TIME_FAULT_DIR)/check.log; echo "read time check failed, but not on the read time"; exit 1; }
	@echo "read time check rejects the read longer than the period, as it must"
