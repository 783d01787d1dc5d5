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

.PHONY: unit-ring

unit-ring: $(RING_BUILD)/Vring_tb
	$(RING_BUILD)/Vring_tb

$(RING_BUILD)/Vring_tb: $(RING_SOURCES)
	@mkdir -p $(@D)
	$(RING_VERILATOR) $(RING_FLAGS) --top-module ring_tb -Mdir $(@D) -o Vring_tb $(RING_SOURCES)
