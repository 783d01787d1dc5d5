# Ring macro accesses per cycle on the sustained DVD 8x workload, for the memory set of the design JSON
# given (DESIGN_JSON=design.json or design_twomacro.json), the top-level bench with a counter bound in

RING_ACCESS_SET = $(if $(filter design_twomacro.json,$(DESIGN_JSON)),twomacro,banks)
RING_ACCESS_DIR = build/perf/ring_accesses_$(RING_ACCESS_SET)

.PHONY: ring-accesses
ring-accesses:
	@mkdir -p $(RING_ACCESS_DIR)
	@echo "+test=workload" > $(RING_ACCESS_DIR)/runs.txt
	@$(MAKE) --no-print-directory -f tb/bench.mk bench DESIGN_JSON=$(DESIGN_JSON) BENCH_DIR=$(RING_ACCESS_DIR) \
	    BENCH_RUNS=$(RING_ACCESS_DIR)/runs.txt \
	    BENCH_FILES="tests/perf/ring_access_counter.sv tests/perf/ring_accesses_$(RING_ACCESS_SET).sv tb/ring_master.sv tb/butterwort_tr_tb.sv"
	@line=$$(grep -h '^- ring accesses' $(RING_ACCESS_DIR)/logs/*.log); \
	[ -n "$$line" ] || { echo "FAIL  no access count in the workload run"; exit 1; }; \
	echo "$$line" | awk '{ printf "ring %s: %d cycles, %.4f writes, %.4f reads, %.4f held reads per cycle\n", \
	    "$(RING_ACCESS_SET)", $$6, $$8 / $$6, $$10 / $$6, $$12 / $$6 }'
