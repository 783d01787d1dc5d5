# Sign-off's survivors in the register ring and the registers behind it, each rejected by a unit bench

REGRING_MUTANT_BUILD := build/unit/regring_mutant
REGRING_MUTANT_BENCH := tests/unit/regring_tb.sv

# $(call regring_reject,mutant,first FAIL line,what the mutant does)
define regring_reject
	@if $(REGRING_MUTANT_BUILD)/$(1)/Vregring_tb $(FIFORING_RUN) > $(REGRING_MUTANT_BUILD)/$(1)/run.log 2>&1; then \
	    cat $(REGRING_MUTANT_BUILD)/$(1)/run.log; echo "the register ring bench passed $(3)"; exit 1; \
	fi
	@grep -m 1 '^FAIL' $(REGRING_MUTANT_BUILD)/$(1)/run.log | grep -E '$(2)' || \
	    { tail -20 $(REGRING_MUTANT_BUILD)/$(1)/run.log; echo "the register ring bench failed, but not on $(3)"; \
	      exit 1; }
	@echo "the register ring bench rejects $(3), as it must"
endef

.PHONY: unit-regring-mutant-port0-we unit-regring-mutant-station4-load unit-regring-mutant-station2-replace \
        unit-regring-mutant-station3-done-reset unit-regring-mutant-loop-fd-shift-read

# Port 0 with take inverted in its write enable (mutant 95) rewrites the buffered register at every
# adc_clk edge but the take. Behind it lie the equalizer's coefficients, which hold no counter, and in
# the top-level runs the buffer is always left holding a value its register already has, so no run
# sees it. The copy renames the module for port 0 alone and changes its write enable.
REGRING_PORT0_WE := $(REGRING_MUTANT_BUILD)/port0-we

unit-regring-mutant-port0-we: $(REGRING_PORT0_WE)/Vregring_tb
	$(call regring_reject,port0-we,^FAIL at [0-9]+: port 0 writes register 0x[0-9a-f]{2} with no request handed over,port 0 writing without a take)

$(REGRING_PORT0_WE)/Vregring_tb: $(REGRING_MUTANT_BENCH) $(FIFORING_RING_SOURCES)
	@mkdir -p $(@D)
	sed -e 's/^module reg_port (/module reg_port_take_inverted (/' \
	    -e 's/^    assign reg_we = take & req_write;/    assign reg_we = !take \& req_write;/' \
	    rtl/reg_port.sv > $(@D)/reg_port_take_inverted.sv
	sed 's/^    reg_port u_port0 (/    reg_port_take_inverted u_port0 (/' rtl/register_ring.sv > $(@D)/register_ring.sv
	@[ "$$(diff rtl/reg_port.sv $(@D)/reg_port_take_inverted.sv | grep -c '^>')" = 2 ] && \
	 diff rtl/reg_port.sv $(@D)/reg_port_take_inverted.sv | grep -q '^> *assign reg_we = !take & req_write;' || \
	    { echo "no single write enable of reg_port to invert take in"; exit 1; }
	@[ "$$(diff rtl/register_ring.sv $(@D)/register_ring.sv | grep -c '^>')" = 1 ] || \
	    { echo "no single instance u_port0 to change"; exit 1; }
	$(FIFORING_VERILATOR) --top-module regring_tb --Mdir $(@D) -o Vregring_tb \
	    $(subst rtl/register_ring.sv,$(@D)/reg_port_take_inverted.sv $(@D)/register_ring.sv,$^) \
	    > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# Station 4 with its data buffer loaded at every ring_clk edge (mutant 99) lets the beats behind a write
# into req_wdata while req is high. At 115 MHz the port has performed the write by its third adc_clk
# edge, before the next ring_clk edge, so no register and no reply changes. The copy loads the buffer
# at every edge only where STATION is 4.
REGRING_STATION4_LOAD := $(REGRING_MUTANT_BUILD)/station4-load

unit-regring-mutant-station4-load: $(REGRING_STATION4_LOAD)/Vregring_tb
	$(call regring_reject,station4-load,^FAIL at [0-9]+: station 4 request changed while req is high: write 0x[0-9a-f]{4} to (0x[0-9a-f]{2}) became write 0x[0-9a-f]{4} to \1$$,station 4 loading its data buffer at every edge)

$(REGRING_STATION4_LOAD)/Vregring_tb: $(REGRING_MUTANT_BENCH) $(FIFORING_RING_SOURCES)
	@mkdir -p $(@D)
	sed "s/^        if (load_data) begin/        if (load_data || STATION == 4'd4) begin/" \
	    rtl/ring_station.sv > $(@D)/ring_station.sv
	@[ "$$(diff rtl/ring_station.sv $(@D)/ring_station.sv | grep -c '^>')" = 1 ] && \
	 diff rtl/ring_station.sv $(@D)/ring_station.sv | grep -q '^< *if (load_data) begin' && \
	 grep -A 1 -F "if (load_data || STATION == 4'd4) begin" $(@D)/ring_station.sv | grep -q 'buffer_data <= in_data;' || \
	    { echo "no single load of buffer_data to change"; exit 1; }
	$(FIFORING_VERILATOR) --top-module regring_tb --Mdir $(@D) -o Vregring_tb \
	    $(subst rtl/ring_station.sv,$(@D)/ring_station.sv,$^) \
	    > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# Station 2 replacing the beat after a done read's header even when it is not a data beat (mutant 10)
# differs only when that header comes without its data beat, and then it puts the result on an idle
# cycle. The top-level master always sends both beats. The copy holds in_payload at 1 in the replace
# only where STATION is 2.
REGRING_STATION2_REPLACE := $(REGRING_MUTANT_BUILD)/station2-replace

unit-regring-mutant-station2-replace: $(REGRING_STATION2_REPLACE)/Vregring_tb
	$(call regring_reject,station2-replace,^FAIL at [0-9]+: idle cycle changed on the ring: 0x0000 went in and 0xd20d came out$$,station 2 replacing an idle cycle after a header alone)

$(REGRING_STATION2_REPLACE)/Vregring_tb: $(REGRING_MUTANT_BENCH) $(FIFORING_RING_SOURCES)
	@mkdir -p $(@D)
	sed "s/^            end else if (in_payload & replace_q) begin/            end else if ((in_payload || STATION == 4'd2) \& replace_q) begin/" \
	    rtl/ring_station.sv > $(@D)/ring_station.sv
	@[ "$$(diff rtl/ring_station.sv $(@D)/ring_station.sv | grep -c '^>')" = 1 ] && \
	 diff rtl/ring_station.sv $(@D)/ring_station.sv | grep -q '^< *end else if (in_payload & replace_q) begin' && \
	 grep -A 1 -F "end else if ((in_payload || STATION == 4'd2) & replace_q) begin" $(@D)/ring_station.sv | \
	    grep -q 'out_data <= result_q;' || \
	    { echo "no single replace of the data beat to change"; exit 1; }
	$(FIFORING_VERILATOR) --top-module regring_tb --Mdir $(@D) -o Vregring_tb \
	    $(subst rtl/ring_station.sv,$(@D)/ring_station.sv,$^) \
	    > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# Station 3 with done_q left out of the ring reset (mutant 99) keeps a finished transaction through
# ring_rst_n, takes no new request and answers busy to all but the old one. The top-level master
# collects every result before it resets the ring, so the flag is always clear there. During a ring
# reset nothing else moves done_q, so holding it in the reset branch acts as a flop without reset.
REGRING_STATION3_DONE := $(REGRING_MUTANT_BUILD)/station3-done-reset

unit-regring-mutant-station3-done-reset: $(REGRING_STATION3_DONE)/Vregring_tb
	$(call regring_reject,station3-done-reset,^FAIL at [0-9]+: station 3 read after a ring reset with a result waiting: status 2$$,station 3 keeping done_q through a ring reset)

$(REGRING_STATION3_DONE)/Vregring_tb: $(REGRING_MUTANT_BENCH) $(FIFORING_RING_SOURCES)
	@mkdir -p $(@D)
	sed "s/^            done_q <= 1'b0;/            done_q <= (STATION == 4'd3) ? done_q : 1'b0;/" \
	    rtl/ring_station.sv > $(@D)/ring_station.sv
	@[ "$$(diff rtl/ring_station.sv $(@D)/ring_station.sv | grep -c '^>')" = 1 ] && \
	 grep -B 2 -F "done_q <= (STATION == 4'd3) ? done_q : 1'b0;" $(@D)/ring_station.sv | grep -q 'if (!rst_n) begin' || \
	    { echo "no single reset of done_q to change"; exit 1; }
	$(FIFORING_VERILATOR) --top-module regring_tb --Mdir $(@D) -o Vregring_tb \
	    $(subst rtl/ring_station.sv,$(@D)/ring_station.sv,$^) \
	    > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# The loop registers' read of fd_shift with bit 4 of the address held at 0 in its compare (mutant 1)
# answers a read of the unlisted 0x14 with fd_shift instead of 0. No top-level run reads 0x14. The
# loop delay bench reads every unlisted address of station 2. loop_regs has one instance in the block,
# so the copy changes the module, and the bench's two loop copies both take it.
REGRING_LOOP_READ := $(REGRING_MUTANT_BUILD)/loop-fd-shift-read

unit-regring-mutant-loop-fd-shift-read: $(REGRING_LOOP_READ)/Vloop_delay_tb
	@if $< > $(<D)/run.log 2>&1; then \
	    cat $(<D)/run.log; echo "the loop delay bench passed 0x14 read as fd_shift"; exit 1; \
	fi
	@grep -m 1 '^FAIL' $(<D)/run.log | grep -E '^FAIL register 0x14 at edge 0: got 8, expected 0$$' || \
	    { tail -20 $(<D)/run.log; echo "the loop delay bench failed, but not on the read of 0x14"; exit 1; }
	@echo "the loop delay bench rejects 0x14 read as fd_shift, as it must"

$(REGRING_LOOP_READ)/Vloop_delay_tb: $(LOOP_DELAY_SOURCES)
	@mkdir -p $(@D)
	sed "s/^      ADDR_FD_SHIFT:  reg_rdata = 16'(fd_shift);/      ADDR_FD_SHIFT, ADDR_FD_SHIFT | 8'h10: reg_rdata = 16'(fd_shift);/" \
	    rtl/loop_regs.sv > $(@D)/loop_regs.sv
	@[ "$$(diff rtl/loop_regs.sv $(@D)/loop_regs.sv | grep -c '^>')" = 1 ] && \
	 diff rtl/loop_regs.sv $(@D)/loop_regs.sv | grep -q "^< *ADDR_FD_SHIFT: *reg_rdata = 16'(fd_shift);" || \
	    { echo "no single read of fd_shift to change"; exit 1; }
	$(LOOP_VERILATOR) $(LOOP_FLAGS) --top-module loop_delay_tb -Mdir $(@D) -o Vloop_delay_tb \
	    $(subst rtl/loop_regs.sv,$(@D)/loop_regs.sv,$^) \
	    > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }
