# Unit testbenches of the bit FIFO and the register ring

FIFORING_BUILD := build/unit/fiforing
FIFORING_SRAM  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

FIFORING_FIFO_SOURCES := \
	rtl/sync_bit.sv rtl/reset_sync.sv rtl/reset_flag_sync.sv rtl/clock_gate.sv \
	rtl/fifo_bank.sv rtl/fifo_write.sv rtl/fifo_read.sv rtl/fifo_regs.sv rtl/bit_fifo.sv \
	sim/cells/sg13g2_slgcp_1.v \
	$(FIFORING_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(FIFORING_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

FIFORING_RING_SOURCES := \
	rtl/sync_bit.sv rtl/reset_sync.sv rtl/reset_flag_sync.sv \
	rtl/reg_port.sv rtl/ring_station.sv rtl/register_ring.sv

FIFORING_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	--x-assign unique --x-initial unique -j 4 -DFUNCTIONAL
FIFORING_RUN := +verilator+rand+reset+2 +verilator+seed+7

.PHONY: unit-fiforing unit-fifo unit-regring

unit-fiforing: unit-fifo unit-regring

$(FIFORING_BUILD)/fifo/Vfifo_tb: tests/unit/fifo_tb.sv $(FIFORING_FIFO_SOURCES)
	@mkdir -p $(@D)
	$(FIFORING_VERILATOR) --top-module fifo_tb --Mdir $(@D) -o Vfifo_tb $^

$(FIFORING_BUILD)/regring/Vregring_tb: tests/unit/regring_tb.sv $(FIFORING_RING_SOURCES)
	@mkdir -p $(@D)
	$(FIFORING_VERILATOR) --top-module regring_tb --Mdir $(@D) -o Vregring_tb $^

unit-fifo: $(FIFORING_BUILD)/fifo/Vfifo_tb
	$< $(FIFORING_RUN)

unit-regring: $(FIFORING_BUILD)/regring/Vregring_tb
	$< $(FIFORING_RUN)

# The FIFO bench on the two-macro memory set
FIFORING_TM_FIFO_SOURCES := \
	rtl/sync_bit.sv rtl/reset_sync.sv rtl/reset_flag_sync.sv rtl/clock_gate.sv \
	rtl/twomacro/fifo_macro.sv rtl/fifo_write.sv rtl/twomacro/fifo_read.sv rtl/fifo_regs.sv \
	rtl/twomacro/bit_fifo.sv sim/cells/sg13g2_slgcp_1.v \
	$(FIFORING_SRAM)/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
	$(FIFORING_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: unit-fifo-twomacro unit-fifo-twomacro-fault

$(FIFORING_BUILD)/fifo_twomacro/Vfifo_tb: tests/unit/fifo_tb.sv $(FIFORING_TM_FIFO_SOURCES)
	@mkdir -p $(@D)
	$(FIFORING_VERILATOR) --top-module fifo_tb --Mdir $(@D) -o Vfifo_tb $^

unit-fifo-twomacro: $(FIFORING_BUILD)/fifo_twomacro/Vfifo_tb
	$< $(FIFORING_RUN)

# Fault: the write side's address loses its top bit, so words 512 to 1023 of each lap overwrite
# words 0 to 511, and the read of location 512 takes a word that was never written there.
FIFORING_TM_FAULT := $(FIFORING_BUILD)/fifo_twomacro_fault

$(FIFORING_TM_FAULT)/Vfifo_tb: tests/unit/fifo_tb.sv $(FIFORING_TM_FIFO_SOURCES)
	@mkdir -p $(@D)
	sed 's/\.wr_addr ({bank1_wr_en, wr_addr}),/.wr_addr ({1'"'"'b0, wr_addr}),/' rtl/twomacro/bit_fifo.sv \
	    > $(@D)/bit_fifo.sv
	@! diff rtl/twomacro/bit_fifo.sv $(@D)/bit_fifo.sv || { echo "no write address top bit to drop"; exit 1; }
	$(FIFORING_VERILATOR) --top-module fifo_tb --Mdir $(@D) -o Vfifo_tb \
	    $(subst rtl/twomacro/bit_fifo.sv,$(@D)/bit_fifo.sv,$^) > $(@D)/build.log 2>&1 || \
	    { tail -20 $(@D)/build.log; exit 1; }

unit-fifo-twomacro-fault: $(FIFORING_TM_FAULT)/Vfifo_tb
	@if $< $(FIFORING_RUN) > $(<D)/run.log 2>&1; then \
	    cat $(<D)/run.log; echo "the FIFO bench passed with the write address's top bit dropped"; exit 1; \
	fi
	@grep -E '^FAIL at [0-9]+: one word at a time through 511/512 and 1023/0: word 512 of the run is seq' $(<D)/run.log || \
	    { tail -20 $(<D)/run.log; echo "the FIFO bench failed, but not on the single words"; exit 1; }
	@echo "the FIFO bench rejects the write address without its top bit, as it must"

# Sign-off's mutant of the two-macro read side without the reset of spare_valid survives the
# top-level runs: after dec_rst_n with the output buffer full, the stale entry steps the read
# pointer back for one dec_clk cycle while the write side is still flushed, so no port shows it.
# The bench's check of the pointer crossings must reject it.
FIFORING_TM_MUTANT := $(FIFORING_BUILD)/fifo_twomacro_mutant

$(FIFORING_TM_MUTANT)/Vfifo_tb: tests/unit/fifo_tb.sv $(FIFORING_TM_FIFO_SOURCES)
	@mkdir -p $(@D)
	sed '/if (!rst_n) begin/,/end else if (flushing) begin/s/spare_valid <= 1'"'"'b0;/spare_valid <= spare_valid;/' \
	    rtl/twomacro/fifo_read.sv > $(@D)/fifo_read.sv
	@! diff rtl/twomacro/fifo_read.sv $(@D)/fifo_read.sv || { echo "no reset of spare_valid to remove"; exit 1; }
	$(FIFORING_VERILATOR) --top-module fifo_tb --Mdir $(@D) -o Vfifo_tb \
	    $(subst rtl/twomacro/fifo_read.sv,$(@D)/fifo_read.sv,$^) > $(@D)/build.log 2>&1 || \
	    { tail -20 $(@D)/build.log; exit 1; }

.PHONY: unit-fifo-twomacro-mutant
unit-fifo-twomacro-mutant: $(FIFORING_TM_MUTANT)/Vfifo_tb
	@if $< $(FIFORING_RUN) > $(<D)/run.log 2>&1; then \
	    cat $(<D)/run.log; echo "the FIFO bench passed the read side without the reset of spare_valid"; exit 1; \
	fi
	@grep -m 3 -E '^FAIL at [0-9]+: read pointer crossing steps from 0 to 2047' $(<D)/run.log || \
	    { tail -20 $(<D)/run.log; echo "the FIFO bench failed, but not on the read pointer"; exit 1; }
	@echo "the FIFO bench rejects the read side without the reset of spare_valid, as it must"
