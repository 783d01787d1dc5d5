# Unit testbench of the sample ring

RING_BUILD     := build/unit/ring
RING_VERILATOR ?= verilator
RING_FLAGS     := --binary --timing -Wno-fatal -j 4 -Wno-DECLFILENAME -DFUNCTIONAL
RING_SRAM      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

RING_SOURCES := rtl/bt_pkg.sv rtl/clock_gate.sv sim/cells/sg13g2_slgcp_1.v \
                $(RING_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                $(RING_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                rtl/ring_bank.sv rtl/defect_detector.sv rtl/defect_queue.sv rtl/replay_control.sv \
                rtl/ring_read.sv rtl/ring_regs.sv rtl/sample_ring.sv tests/unit/ring_tb.sv

.PHONY: unit-ring unit-ring-fault unit-ring-mutant

unit-ring: $(RING_BUILD)/Vring_tb
	$(RING_BUILD)/Vring_tb

$(RING_BUILD)/Vring_tb: $(RING_SOURCES)
	@mkdir -p $(@D)
	$(RING_VERILATOR) $(RING_FLAGS) --top-module ring_tb -Mdir $(@D) -o Vring_tb $(RING_SOURCES)

# The bench built with RING_READ_FAULT makes a bank read at one even edge while
# a word is in flight (A_REN forced high with a write), and puts rp one word
# ahead for one edge. The target passes only if the bench then fails on both
# read path assertions.
RING_FAULT_BUILD := build/unit/ring_fault

unit-ring-fault: $(RING_FAULT_BUILD)/Vring_tb
	@if $(RING_FAULT_BUILD)/Vring_tb > $(RING_FAULT_BUILD)/run.log 2>&1; then \
	    cat $(RING_FAULT_BUILD)/run.log; echo "the ring bench passed with a bank read at an even edge"; exit 1; \
	fi
	@grep -E 'fault injected|: read path violation:|^read path:' $(RING_FAULT_BUILD)/run.log
	@grep -q 'read path violation: rp .* is not the last word read' $(RING_FAULT_BUILD)/run.log && \
	 grep -E '^FAIL 30-word blank: [1-9][0-9]* read path violations' $(RING_FAULT_BUILD)/run.log || \
	    { cat $(RING_FAULT_BUILD)/run.log; echo "the ring bench failed, but not on the read path assertion"; \
	      exit 1; }

$(RING_FAULT_BUILD)/Vring_tb: $(RING_SOURCES)
	@mkdir -p $(@D)
	$(RING_VERILATOR) $(RING_FLAGS) -DRING_READ_FAULT --top-module ring_tb -Mdir $(@D) -o Vring_tb \
	    $(RING_SOURCES)

# Sign-off's mutant that leaves the read side's word_valid_q without a reset survives the top-level
# runs, since the stale pair it lets onto the bus carries no tags and is never delivered. The ring
# testbench compares the bus at every edge and must reject it.
RING_MUTANT_BUILD := build/unit/ring_mutant

unit-ring-mutant: $(RING_MUTANT_BUILD)/Vring_tb
	@if $(RING_MUTANT_BUILD)/Vring_tb > $(RING_MUTANT_BUILD)/run.log 2>&1; then \
	    cat $(RING_MUTANT_BUILD)/run.log; echo "the ring bench passed the read side without its valid reset"; exit 1; \
	fi
	@grep -m 2 -E '^edge [0-9]+: pair 1 .* reference 0 ' $(RING_MUTANT_BUILD)/run.log || \
	    { tail -20 $(RING_MUTANT_BUILD)/run.log; echo "the ring bench failed, but not on a stale pair"; exit 1; }
	@echo "the ring bench rejects the read side without its valid reset, as it must"

$(RING_MUTANT_BUILD)/Vring_tb: $(RING_SOURCES)
	@mkdir -p $(@D)
	sed 's/word_valid_q       <= 1'"'"'b0;/word_valid_q       <= word_valid_q;/' rtl/ring_read.sv > $(@D)/ring_read.sv
	@! cmp -s rtl/ring_read.sv $(@D)/ring_read.sv || { echo "no reset of word_valid_q to remove"; exit 1; }
	$(RING_VERILATOR) $(RING_FLAGS) --top-module ring_tb -Mdir $(@D) -o Vring_tb \
	    $(subst rtl/ring_read.sv,$(@D)/ring_read.sv,$(RING_SOURCES))

# defect queue on its own, every output compared at every edge and across resets between edges
QUEUE_BUILD   := build/unit/queue
QUEUE_SOURCES := rtl/defect_queue.sv tests/unit/defect_queue_tb.sv

.PHONY: unit-ring-queue unit-ring-queue-mutant

unit-ring-queue: $(QUEUE_BUILD)/Vdefect_queue_tb
	$(QUEUE_BUILD)/Vdefect_queue_tb

$(QUEUE_BUILD)/Vdefect_queue_tb: $(QUEUE_SOURCES)
	@mkdir -p $(@D)
	$(RING_VERILATOR) $(RING_FLAGS) --top-module defect_queue_tb -Mdir $(@D) -o Vdefect_queue_tb $(QUEUE_SOURCES)

# Sign-off's mutant that leaves start_q without a reset survives the top-level runs, since a start is
# read only with its valid flag and every valid entry's start was written by its push. At the queue's
# own ports the stale start shows after a reset, and the queue bench must reject it.
QUEUE_MUTANT_BUILD := build/unit/queue_mutant

unit-ring-queue-mutant: $(QUEUE_MUTANT_BUILD)/Vdefect_queue_tb
	@if $(QUEUE_MUTANT_BUILD)/Vdefect_queue_tb > $(QUEUE_MUTANT_BUILD)/run.log 2>&1; then \
	    cat $(QUEUE_MUTANT_BUILD)/run.log; echo "the queue bench passed the queue without its start reset"; exit 1; \
	fi
	@grep -m 1 '^FAIL' $(QUEUE_MUTANT_BUILD)/run.log | grep -E ' at reset: entry [0-3] start ' || \
	    { tail -20 $(QUEUE_MUTANT_BUILD)/run.log; echo "the queue bench failed, but not on a start after reset"; \
	      exit 1; }
	@echo "the queue bench rejects the queue without its start reset, as it must"

$(QUEUE_MUTANT_BUILD)/Vdefect_queue_tb: $(QUEUE_SOURCES)
	@mkdir -p $(@D)
	sed "s/start_q  <= '0;/start_q  <= start_q;/" rtl/defect_queue.sv > $(@D)/defect_queue.sv
	@[ "$$(diff rtl/defect_queue.sv $(@D)/defect_queue.sv | grep -c '^>')" = 1 ] || \
	    { echo "no single reset of start_q to remove"; exit 1; }
	$(RING_VERILATOR) $(RING_FLAGS) --top-module defect_queue_tb -Mdir $(@D) -o Vdefect_queue_tb \
	    $(subst rtl/defect_queue.sv,$(@D)/defect_queue.sv,$(QUEUE_SOURCES))
