# Mutants of the ring's shared RTL from the seed 3 review draw

MUTANT_RING_BUILD := build/unit/ring_mutants
MUTANT_RING_FLAGS := $(RING_FLAGS) -fno-gate -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

.PHONY: unit-ring-mutant-dmax-limit unit-ring-mutant-queue-end

# Mutant 18 compares D_max with 2,000 instead of its limit of 1,984, so a D_max of 1,985 to 2,000 is
# used as written. The top-level cases replay at D_max = 288 at most, and the register reads back as
# written either way. In the ring bench's D_max 1985 scenario the mutant replays a lock loss at
# D = 1473 with 512-word passes, which the limit forbids, and the bench must fail there.
MUTANT_DMAX_BUILD := $(MUTANT_RING_BUILD)/dmax_limit

unit-ring-mutant-dmax-limit: $(MUTANT_DMAX_BUILD)/Vring_tb
	@if $< > $(<D)/run.log 2>&1; then \
	    tail -20 $(<D)/run.log; echo "the ring bench passed D_max limited at 2,000"; exit 1; \
	fi
	@grep -q -E '^[0-9]+ passed, [1-9][0-9]* failed' $(<D)/run.log || \
	    { tail -20 $(<D)/run.log; echo "the ring bench stopped before its summary"; exit 1; }
	@grep -E '^FAIL D_max 1985: a loss at D = 1473 is not replayed with D_max = 1985' $(<D)/run.log || \
	    { tail -20 $(<D)/run.log; echo "the ring bench failed, but not on the loss at D = 1473"; exit 1; }
	@! grep '^FAIL' $(<D)/run.log | grep -v '^FAIL D_max 1985: ' || \
	    { echo "the ring bench failed outside its D_max 1985 scenario"; exit 1; }
	@echo "the ring bench rejects D_max limited at 2,000, as it must"

$(MUTANT_DMAX_BUILD)/Vring_tb: $(RING_SOURCES)
	@mkdir -p $(@D)
	sed "s/d_max_q > 11'd1984 ?/d_max_q > 11'd2000 ?/" rtl/ring_regs.sv > $(@D)/ring_regs.sv
	@diff rtl/ring_regs.sv $(@D)/ring_regs.sv | grep '^[<>]' > $(@D)/change.diff; \
	 [ "$$(grep -c '^<' $(@D)/change.diff)" = 1 ] && [ "$$(grep -c '^>' $(@D)/change.diff)" = 1 ] && \
	 grep -q "^> .*d_max_q > 11'd2000 ? 11'd1984 : d_max_q;" $(@D)/change.diff || \
	    { cat $(@D)/change.diff; echo "no single compare of D_max with 1,984 to change"; exit 1; }
	$(RING_VERILATOR) $(MUTANT_RING_FLAGS) --top-module ring_tb -Mdir $(@D) -o Vring_tb \
	    $(subst rtl/ring_regs.sv,$(@D)/ring_regs.sv,$(RING_SOURCES)) > $(@D)/build.log 2>&1 || \
	    { tail -20 $(@D)/build.log; exit 1; }

# Mutant 96 inverts the entry 3 select of a close for bit 1 of the ends alone. A close of entries 0
# to 2 then writes that bit into entry 3, and the close of a fourth queued defect leaves it as it was.
# The top-level queue case closes its fourth entry only at ends whose bit 1 is already that value. The
# queue bench compares every output at every edge and must fail first on entry 3's end, and later on
# the end of a fourth entry that is queued and closed. The sed adds one line after the end's write.
MUTANT_QUEUE_BUILD := $(MUTANT_RING_BUILD)/queue_end

unit-ring-mutant-queue-end: $(MUTANT_QUEUE_BUILD)/Vdefect_queue_tb
	@if $< > $(<D)/run.log 2>&1; then \
	    tail -20 $(<D)/run.log; echo "the queue bench passed the queue with its end bit 1 mis-selected"; exit 1; \
	fi
	@grep -m 1 '^FAIL' $(<D)/run.log | grep -E '^FAIL edge [0-9]+ after edge: entry 3 end ' || \
	    { grep -m 5 '^FAIL' $(<D)/run.log; echo "the queue bench failed first, but not on entry 3's end"; exit 1; }
	@grep -m 1 -E '^FAIL edge [0-9]+ after edge: entry 3 end [0-9]+, reference [0-9]+, queued and closed$$' \
	    $(<D)/run.log || \
	    { echo "the queue bench found no wrong end of a fourth entry that is queued and closed"; exit 1; }
	@! grep '^FAIL' $(<D)/run.log | grep -v -m 5 -E '^FAIL edge [0-9]+ after edge: entry [0-3] end ' || \
	    { echo "the queue bench failed on more than the ends"; exit 1; }
	@echo "the queue bench rejects the queue with its end bit 1 mis-selected, as it must"

$(MUTANT_QUEUE_BUILD)/Vdefect_queue_tb: $(QUEUE_SOURCES)
	@mkdir -p $(@D)
	sed "s/^\( *\)end_q\[youngest\]    <= word_addr;/&\n\1end_q[3][1]        <= youngest == 2'd3 ? end_q[3][1] : word_addr[1];/" \
	    rtl/defect_queue.sv > $(@D)/defect_queue.sv
	@diff rtl/defect_queue.sv $(@D)/defect_queue.sv | grep '^[<>]' > $(@D)/change.diff; \
	 [ "$$(grep -c . $(@D)/change.diff)" = 1 ] && \
	 grep -q "^> *end_q\[3\]\[1\] *<= youngest == 2'd3 ? end_q\[3\]\[1\] : word_addr\[1\];" $(@D)/change.diff || \
	    { cat $(@D)/change.diff; echo "no single close of the ends to change"; exit 1; }
	$(RING_VERILATOR) $(RING_FLAGS) --top-module defect_queue_tb -Mdir $(@D) -o Vdefect_queue_tb \
	    $(subst rtl/defect_queue.sv,$(@D)/defect_queue.sv,$(QUEUE_SOURCES)) > $(@D)/build.log 2>&1 || \
	    { tail -20 $(@D)/build.log; exit 1; }

# Mutant 109 (count_q[9] of the replay controller inverted at its output) has no target. The count is
# used only at odd edges, and at the one even edge between two of them the register reloads its own
# inverted output, so every odd edge sees the true count. Odd and even edges alternate from the start
# of the stream until the next reset, since eq_started cannot fall without one.
