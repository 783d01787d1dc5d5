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

# The same bench on the two-macro memory set, with the macro's own checks (TWOMACRO). An RTL
# assertion stops the run. Verilator's gate optimization and the C++ optimizer are turned off: the
# bench then builds in about 12 s instead of 50 s and still runs in under a second.
RING_TM_BUILD   := build/unit/ring_twomacro
RING_TM_SOURCES := rtl/bt_pkg.sv rtl/clock_gate.sv sim/cells/sg13g2_slgcp_1.v \
                   $(RING_SRAM)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
                   $(RING_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   rtl/twomacro/ring_macro.sv rtl/defect_detector.sv rtl/defect_queue.sv rtl/replay_control.sv \
                   rtl/twomacro/ring_read.sv rtl/ring_regs.sv rtl/twomacro/sample_ring.sv tests/unit/ring_tb.sv
RING_TM_FLAGS   := $(RING_FLAGS) -DTWOMACRO -fno-gate -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

.PHONY: unit-ring-twomacro unit-ring-twomacro-fault

unit-ring-twomacro: $(RING_TM_BUILD)/Vring_tb
	$(RING_TM_BUILD)/Vring_tb

$(RING_TM_BUILD)/Vring_tb: $(RING_TM_SOURCES)
	@mkdir -p $(@D)
	$(RING_VERILATOR) $(RING_TM_FLAGS) --top-module ring_tb -Mdir $(@D) -o Vring_tb $(RING_TM_SOURCES) \
	    > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# Faulty two-macro rings, each built from a copy of one RTL file changed by sed (the sed must change
# it), except read-path, which is the bench's RING_READ_FAULT on the macro. Each run raises
# Verilator's error limit, so that the RTL's assertions do not stop it before the bench's own
# compares, and must fail with every line given for it. A fault run on one scenario runs that
# scenario on the real RTL first, which must pass.
RING_TM_FAULT  := build/unit/ring_twomacro_fault
RING_TM_FAULTS := skip-row record-reset pair-low-lost pair-swapped short-distance never-held \
                  scan-kept read-path

# a read of another row takes the held output
RING_TM_FILE_skip-row    := rtl/twomacro/sample_ring.sv
RING_TM_SED_skip-row     := /assign held_read /s/ && held_row_q == read_row;/;/
RING_TM_EXPECT1_skip-row := ^edge [0-9]+: held read of word [0-9]+ at edge [0-9]+ took [0-9a-f]+, ring word
RING_TM_EXPECT2_skip-row := ^edge [0-9]+: read of word [0-9]+ took the held output without an access, but row

# the record resets to row 0 without its valid bit, met by rst_n alone after a read of row 0
RING_TM_FILE_record-reset    := rtl/twomacro/sample_ring.sv
RING_TM_SED_record-reset     := /assign held_read /s/ held_valid_q &&//
RING_TM_ARGS_record-reset    := +scenario=reset_after_a_read_of_row_0
RING_TM_EXPECT1_record-reset := ^FAIL reset after a read of row 0: the start read after the reset takes the old stream.s word in row 0
RING_TM_EXPECT2_record-reset := ^edge 71: held read of word 0 at edge 69 took [0-9a-f]+, ring word
RING_TM_EXPECT3_record-reset := ^edge 71: pair 1 [0-9a-f]{2} [0-9a-f]{2} [01]{8}, reference 1 

# the pair write loses word 2r
RING_TM_FILE_pair-low-lost    := rtl/twomacro/sample_ring.sv
RING_TM_SED_pair-low-lost     := s/\.din  ({bank_din, pair_low_q}),/.din  ({bank_din, 32'd0}),/
RING_TM_EXPECT1_pair-low-lost := ^edge [0-9]+: pair write of row [0-9]+: .* data [0-9a-f]+00000000, ring words
RING_TM_EXPECT2_pair-low-lost := ^edge [0-9]+: macro read of word [0-9]*[02468] at edge [0-9]+ took 00000000, ring word

# the pair write puts word 2r into the high half
RING_TM_FILE_pair-swapped    := rtl/twomacro/sample_ring.sv
RING_TM_SED_pair-swapped     := s/\.din  ({bank_din, pair_low_q}),/.din  ({pair_low_q, bank_din}),/
RING_TM_EXPECT1_pair-swapped := ^edge [0-9]+: pair write of row [0-9]+: 
RING_TM_EXPECT2_pair-swapped := ^edge [0-9]+: held read of word [0-9]*[13579] at edge [0-9]+ took [0-9a-f]+, ring word

# D_min clamped at 2 instead of 4, met by the bench's D_min = 2
RING_TM_FILE_short-distance    := rtl/ring_regs.sv
RING_TM_SED_short-distance     := s/d_min_q < 11'd4 ? 11'd4 : d_min_q/d_min_q < 11'd2 ? 11'd2 : d_min_q/
RING_TM_EXPECT1_short-distance := Assertion failed in .*: ring read of word 0 within four words of wp 2
RING_TM_EXPECT2_short-distance := ^FAIL D_min 2: with D_min = 2 the first read comes at wp = 4

# the record never becomes valid, so the held path is never taken
RING_TM_FILE_never-held    := rtl/twomacro/sample_ring.sv
RING_TM_SED_never-held     := s/held_valid_q <= 1'b1;/held_valid_q <= 1'b0;/
RING_TM_EXPECT1_never-held := ^edge [0-9]+: read of word [0-9]+ accessed the macro, though row [0-9]+ was read last
RING_TM_EXPECT2_never-held := ^FAIL held path: held reads at D_min = 33

# scan shift leaves the record valid
RING_TM_FILE_scan-kept    := rtl/twomacro/sample_ring.sv
RING_TM_SED_scan-kept     := s/end else if (scan_en) begin/end else if (1'b0) begin/
RING_TM_ARGS_scan-kept    := +scenario=scan_en_pulses
RING_TM_EXPECT1_scan-kept := ^edge [0-9]+: read of word 401 took the held output with no row read since reset or scan shift
RING_TM_EXPECT2_scan-kept := ^FAIL scan_en pulses: word 401 is read from the macro after scan_en

# a write-through read at a pair write while a word is in flight, and rp one word ahead
RING_TM_EXPECT1_read-path := read path violation: macro read \(A_MEN and A_REN high\) at an edge that is not odd
RING_TM_EXPECT2_read-path := read path violation: macro output [0-9a-f]+, (held|macro) read at edge [0-9]+, is not the
RING_TM_EXPECT3_read-path := read path violation: rp [0-9]+ is not the last word read
RING_TM_EXPECT4_read-path := ^FAIL 30-word blank: [1-9][0-9]* read path violations

# Sign-off's mutants of rtl/twomacro/ that survive the top-level runs, each of which the bench must
# reject. The read side's word_valid_q without its reset puts a stale pair on the bus after rst_n,
# as on the banks (unit-ring-mutant). An odd edge taken at every edge before the stream starts
# (eq_started stuck at 1) moves only the bus data of invalid pairs, but breaks the two-cycle read's
# rule that the read side takes from the macro at odd edges only.
RING_TM_FILE_valid-unreset    := rtl/twomacro/ring_read.sv
RING_TM_SED_valid-unreset     := s/word_valid_q       <= 1'b0;/word_valid_q       <= word_valid_q;/
RING_TM_EXPECT1_valid-unreset := ^edge [0-9]+: pair 1 .* reference 0 

RING_TM_FILE_odd-unstarted    := rtl/twomacro/sample_ring.sv
RING_TM_SED_odd-unstarted     := s/assign odd_edge   = eq_started && !pair_phase_q;/assign odd_edge   = !pair_phase_q;/
RING_TM_EXPECT1_odd-unstarted := read path violation: the read side takes from the macro output at an edge that is not odd

.PHONY: unit-ring-twomacro-mutant
unit-ring-twomacro-mutant: unit-ring-twomacro-fault-valid-unreset unit-ring-twomacro-fault-odd-unstarted


unit-ring-twomacro-fault: $(addprefix unit-ring-twomacro-fault-,$(RING_TM_FAULTS))

.PRECIOUS: $(RING_TM_FAULT)/%/Vring_tb

$(RING_TM_FAULT)/%/Vring_tb: $(RING_TM_SOURCES)
	@mkdir -p $(@D)
	sed -e "$(RING_TM_SED_$*)" $(RING_TM_FILE_$*) > $(@D)/$(notdir $(RING_TM_FILE_$*))
	@! diff $(RING_TM_FILE_$*) $(@D)/$(notdir $(RING_TM_FILE_$*)) || \
	    { echo "$*: the sed left $(RING_TM_FILE_$*) unchanged"; exit 1; }
	$(RING_VERILATOR) $(RING_TM_FLAGS) --top-module ring_tb -Mdir $(@D) -o Vring_tb \
	    $(subst $(RING_TM_FILE_$*),$(@D)/$(notdir $(RING_TM_FILE_$*)),$(RING_TM_SOURCES)) > $(@D)/build.log 2>&1 || \
	    { tail -20 $(@D)/build.log; exit 1; }

$(RING_TM_FAULT)/read-path/Vring_tb: $(RING_TM_SOURCES)
	@mkdir -p $(@D)
	$(RING_VERILATOR) $(RING_TM_FLAGS) -DRING_READ_FAULT --top-module ring_tb -Mdir $(@D) -o Vring_tb \
	    $(RING_TM_SOURCES) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

unit-ring-twomacro-fault-%: $(RING_TM_FAULT)/%/Vring_tb $(RING_TM_BUILD)/Vring_tb
	@if [ -n "$(RING_TM_ARGS_$*)" ] && ! $(RING_TM_BUILD)/Vring_tb $(RING_TM_ARGS_$*) > $(<D)/real.log 2>&1; then \
	    tail -20 $(<D)/real.log; echo "$*: the real RTL fails $(RING_TM_ARGS_$*)"; exit 1; \
	fi
	@if $< +verilator+error+limit+100000 $(RING_TM_ARGS_$*) > $(<D)/run.log 2>&1; then \
	    tail -20 $(<D)/run.log; echo "$*: the two-macro ring bench passed"; exit 1; \
	fi
	@for pattern in '$(RING_TM_EXPECT1_$*)' '$(RING_TM_EXPECT2_$*)' '$(RING_TM_EXPECT3_$*)' '$(RING_TM_EXPECT4_$*)'; do \
	    [ -z "$$pattern" ] || grep -m 2 -E "$$pattern" $(<D)/run.log || \
	    { tail -20 $(<D)/run.log; echo "$*: no line matches $$pattern"; exit 1; }; \
	done
	@echo "$*: the two-macro ring bench fails as it must"
