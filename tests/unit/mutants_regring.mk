# Sign-off's survivors in the register ring, each rejected by the register ring bench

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

.PHONY: unit-regring-mutant-port0-we unit-regring-mutant-station4-load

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
