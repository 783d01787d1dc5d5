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
