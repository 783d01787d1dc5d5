# Functional ECO on a frozen routed block, in build folders of its own

# An ECO names its patch of rtl/, tb/ and design.json in ECO_PATCH, and its own layout rule writes
# $(ECO_FINAL_ODB) with the DEF, the netlist and the reports beside it, starting from ECO_START. No rule
# here names a file of the base build as a target or a prerequisite, so the ECO never rebuilds or
# rewrites the frozen start.
ECO_PATCH ?=
ECO_START ?= build/flow/12_finish.odb
ECO_START_NETLIST ?= $(SYNTH_NETLIST)
ECO_THREADS ?= 8

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_VIEWS_DIR := $(ECO_DIR)/views
ECO_CHECKS_DIR := $(ECO_DIR)/checks
ECO_DESIGN := $(ECO_SRC)/design.json
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_FINAL_ODB := $(ECO_FLOW_DIR)/12_finish.odb
ECO_STAMP := $(ECO_SRC)/.applied
# spare delay cells and diodes that the ECO rewired for hold and antennas, in the mapping table's form
ECO_REPAIRS := $(ECO_FLOW_DIR)/reports/spare_repairs.txt

# Each target checks this first, so that a run with no ECO given fails instead of passing.
ECO_REQUIRED = @test -n "$(strip $(ECO_PATCH))" || { echo "eco: no ECO is defined, ECO_PATCH must name its patch"; exit 1; }

.PHONY: eco-src eco-synth eco-handoff eco-views-fault eco-checks

# patched copy, from the base RTL whatever design file the calling make was given
ECO_BASE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(ECO_BASE_RTL))

eco-src: $(ECO_STAMP)
	$(ECO_REQUIRED)

# The copy is refreshed by content, so that a file the patch leaves as it was keeps its date and nothing
# built from it is redone. The model and the case writer are copied too, and the copy's test cases are
# written by the patched model. The copy's design files name the copy's RTL, bench files and cases, and
# every run of the bench reads its case from the copy.
ECO_COPIED := rtl tb model tests/gen design.json design_140.json
ECO_COPIED_FILES := $(ECO_BASE_RTL) $(wildcard tb/*.sv model/*.py tests/gen/*.py) design.json design_140.json

$(ECO_STAMP): $(ECO_PATCH) $(ECO_COPIED_FILES) eco/eco.mk
	$(ECO_REQUIRED)
	@rm -rf $(ECO_DIR)/patching
	@mkdir -p $(ECO_DIR)/patching/tests $(ECO_SRC)
	@cp -r rtl tb model design.json design_140.json $(ECO_DIR)/patching/
	@cp -r tests/gen $(ECO_DIR)/patching/tests/
	@cd $(ECO_DIR)/patching && patch -p1 --quiet --forward --no-backup-if-mismatch < $(abspath $(ECO_PATCH))
	@cd $(ECO_DIR)/patching && python3 tests/gen/make_cases.py > make_cases.log 2>&1 || \
	    { tail -20 make_cases.log; echo "eco: the patched model could not write the test cases"; exit 1; }
	@rm -f $(ECO_DIR)/patching/make_cases.log
	@for design in design.json design_140.json; do \
	python3 -c 'import json, sys; path, copy = sys.argv[1:]; design = json.load(open(path)); \
	  moved = lambda names: [copy + "/" + name if name.startswith(("rtl/", "tb/", "tests/")) else name for name in names]; \
	  design["files"] = moved(design["files"]); design["bench"]["files"] = moved(design["bench"]["files"]); \
	  design["bench"]["data"] = moved(design["bench"]["data"]); \
	  design["bench"]["plusargs"] = [run + " +casedir=" + copy + "/tests/cases" for run in design["bench"]["plusargs"]]; \
	  json.dump(design, open(path, "w"), indent=1)' $(ECO_DIR)/patching/$$design $(ECO_SRC) || exit 1; \
	done
	@touch $@
	@rsync -rc --delete --exclude .applied $(ECO_DIR)/patching/ $(ECO_SRC)/
	@rm -rf $(ECO_DIR)/patching
	@echo "eco: $(ECO_PATCH) applied in $(ECO_SRC)"

# The copies wait for the patch (order only): a copy whose content the patch leaves keeps its date.
$(ECO_RTL_FILES) $(ECO_DESIGN) $(ECO_SRC)/design_140.json: | $(ECO_STAMP)

# synthesis of the patched RTL with the base's script and constraints
eco-synth: $(ECO_NETLIST)
	$(ECO_REQUIRED)

# The inner make builds the netlist by the base's own rule, so this rule stands only in the outer one.
ifneq ($(ECO_INNER),1)
$(ECO_NETLIST): $(ECO_RTL_FILES) $(ECO_DESIGN) $(SYNTH_SCRIPT) $(CONSTRAINTS)
	@$(MAKE) --no-print-directory synth ECO_INNER=1 DESIGN_JSON=$(ECO_DESIGN) SYNTH_DIR=$(ECO_SYNTH_DIR) \
	    SYNTH_NETLIST=$(ECO_NETLIST) THREADS=$(ECO_THREADS)
endif

# Hand-off views and checks of the ECO layout, by the base's own rules pointed at the ECO's folders,
# netlist and database. The inner make, and any make below it, has no rule for the layout stages
# (flow/flow.mk), so it reads the ECO database as it stands and can never lay the base flow out into
# the ECO's folder, even where the ECO netlist is newer than the ECO database.

# The guard takes checksums of the start's netlist and database and of the ECO's before the inner make,
# and fails if the inner make changed any of them.
ECO_GUARDED = $(ECO_START_NETLIST) $(ECO_START) $(ECO_FINAL_ODB) $(ECO_NETLIST)

define eco_on_layout
	$(ECO_REQUIRED)
	@for file in $(ECO_GUARDED); do test -s $$file || { echo "eco: $$file is missing"; exit 1; }; done
	@sha256sum $(ECO_GUARDED) > $(ECO_DIR)/guard.sha256
	@$(MAKE) --no-print-directory ECO_INNER=1 FLOW_DIR=$(ECO_FLOW_DIR) \
	    VIEWS_DIR=$(ECO_VIEWS_DIR) CHECKS_DIR=$(ECO_CHECKS_DIR) DESIGN_JSON=$(ECO_DESIGN) \
	    SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_NETLIST=$(ECO_NETLIST) $(ECO_INNER_GOALS); status=$$?; \
	sha256sum --quiet -c $(ECO_DIR)/guard.sha256 || \
	    { echo "eco: the inner make rewrote a frozen netlist or database"; exit 1; }; \
	exit $$status
endef

# Views older than the ECO database are removed here first.
eco-handoff: $(ECO_NETLIST)
	@if [ -e $(ECO_VIEWS_DIR)/$(TOP).lef ] && [ $(ECO_FINAL_ODB) -nt $(ECO_VIEWS_DIR)/$(TOP).lef ]; then \
	    rm -rf $(ECO_VIEWS_DIR); fi
	$(eco_on_layout)
eco-handoff: ECO_INNER_GOALS = handoff

eco-views-fault: $(ECO_NETLIST)
	$(eco_on_layout)
eco-views-fault: ECO_INNER_GOALS = views-fault gds-check-fault

eco-checks: $(ECO_NETLIST)
	$(eco_on_layout)
eco-checks: ECO_INNER_GOALS = -k clock-report hold-buffers scan-shift reset-x base-layers-check \
    RESET_X_NETLISTS="$(ECO_NETLIST) $(ECO_FLOW_DIR)/12_finish.v" HOLD_SPARE_TABLE=$(ECO_REPAIRS)
