# Top-level testbench, built and run as the sign-off does (make -f tb/bench.mk bench)

BENCH_DIR ?= build/tb
BENCH_OBJ := $(BENCH_DIR)/obj
BENCH_LOGS := $(BENCH_DIR)/logs
BENCH_TOP := butterwort_tr_tb
BENCH_EXE := $(BENCH_OBJ)/V$(BENCH_TOP)
BENCH_RUNS ?= tb/runs.txt
BENCH_THREADS ?= 4

# The design's JSON names the RTL, the bench files and adc_clk's period.
DESIGN_JSON ?= design.json
bench_design_key = $(shell python3 -c 'import json, sys; value = json.load(open("$(DESIGN_JSON)")); \
  [value := value[int(key) if key.isdigit() else key] for key in sys.argv[1:]]; \
  print(" ".join(value) if isinstance(value, list) else value)' $(1))
DESIGN_FILES ?= $(call bench_design_key,files)
BENCH_FILES ?= $(call bench_design_key,bench files)
ADC_PERIOD_NS ?= $(call bench_design_key,clocks 0 period_ns)

SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MACROS = $(call bench_design_key,macros)
SRAM_MODELS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/$(macro).v) \
              $(SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CELL_MODELS := $(filter-out $(DESIGN_FILES),$(wildcard sim/cells/*.v))

VERILATOR_FLAGS := --binary --timing -j $(BENCH_THREADS) --top-module $(BENCH_TOP) \
                   --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style

.PHONY: bench bench-build bench-run bench-clean

bench: bench-run

bench-build: $(BENCH_EXE)

$(BENCH_EXE): $(DESIGN_FILES) $(BENCH_FILES) $(CELL_MODELS) tb/bench.mk
	@mkdir -p $(BENCH_OBJ)
	@start=$$(date +%s.%N); \
	verilator $(VERILATOR_FLAGS) --Mdir $(BENCH_OBJ) $(SRAM_MODELS) $(CELL_MODELS) $(DESIGN_FILES) \
	  $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 || { tail -30 $(BENCH_DIR)/build.log; exit 1; }; \
	echo "bench built in $$(echo "$$(date +%s.%N) - $$start" | bc) s"

# A run passes when its last line is BENCH PASS and nothing reports a
# failure. The simulator's own closing lines start with "- ".
bench-run: $(BENCH_EXE)
	@mkdir -p $(BENCH_LOGS)
	@failed=0; total=0; runs=0; \
	while IFS= read -r line; do \
	  args=$$(echo "$${line%%#*}" | xargs); \
	  [ -z "$$args" ] && continue; \
	  name=$$(echo "$$args" | sed 's/+//g; s/ /,/g; s:/:_:g'); \
	  log=$(BENCH_LOGS)/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_EXE) $$args +period_ns=$(ADC_PERIOD_NS) > $$log 2>&1 < /dev/null; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  total=$$(echo "$$total + $$seconds" | bc); runs=$$((runs + 1)); \
	  result=FAIL; \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] \
	     && ! grep -q -E 'BENCH FAIL|%Error|%Fatal|Assertion failed' $$log; then result=pass; fi; \
	  [ $$result = pass ] || failed=$$((failed + 1)); \
	  printf '%-40s %-4s %6.2f s  %s\n' "$$name" "$$result" "$$seconds" \
	    "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	done < $(BENCH_RUNS); \
	echo "$$runs runs, $$failed failed, $$total s"; \
	[ $$runs -gt 0 ] && [ $$failed -eq 0 ]

bench-clean:
	rm -rf $(BENCH_OBJ) $(BENCH_LOGS)
