# Unit testbenches of the interpolator and the timing loop

LOOP_BUILD     := build/unit/loop
LOOP_VERILATOR ?= verilator
LOOP_FLAGS     := --binary --timing -Wno-fatal -j 4 -Wno-DECLFILENAME

LOOP_INTERP_RTL := rtl/farrow_coeff.sv rtl/interp_lane.sv rtl/interpolator.sv
LOOP_LOOP_RTL   := rtl/bt_pkg.sv rtl/clock_gate.sv sim/cells/sg13g2_slgcp_1.v rtl/loop_regs.sv \
                   rtl/nco.sv rtl/loop_filter.sv rtl/mm_ted.sv rtl/run_length_fd.sv rtl/lock_detect.sv \
                   rtl/phase_estimator.sv rtl/timing_loop.sv

LOOP_INTERP_SOURCES := $(LOOP_INTERP_RTL) tests/unit/interp_tb.sv
LOOP_NCO_SOURCES    := rtl/bt_pkg.sv rtl/nco.sv rtl/phase_estimator.sv rtl/loop_filter.sv tests/unit/nco_tb.sv
LOOP_DELAY_SOURCES  := $(LOOP_INTERP_RTL) $(LOOP_LOOP_RTL) tests/unit/loop_delay_tb.sv

.PHONY: unit-loop unit-loop-interp unit-loop-nco unit-loop-delay

unit-loop: unit-loop-interp unit-loop-nco unit-loop-delay

# interpolator lanes against the Horner formulas
unit-loop-interp: $(LOOP_BUILD)/interp/Vinterp_tb
	$(LOOP_BUILD)/interp/Vinterp_tb

$(LOOP_BUILD)/interp/Vinterp_tb: $(LOOP_INTERP_SOURCES)
	@mkdir -p $(@D)
	$(LOOP_VERILATOR) $(LOOP_FLAGS) --top-module interp_tb -Mdir $(@D) -o Vinterp_tb $(LOOP_INTERP_SOURCES)

# NCO rule and replay phase estimate
unit-loop-nco: $(LOOP_BUILD)/nco/Vnco_tb
	$(LOOP_BUILD)/nco/Vnco_tb

$(LOOP_BUILD)/nco/Vnco_tb: $(LOOP_NCO_SOURCES)
	@mkdir -p $(@D)
	$(LOOP_VERILATOR) $(LOOP_FLAGS) --top-module nco_tb -Mdir $(@D) -o Vnco_tb $(LOOP_NCO_SOURCES)

# loop delay measured on the lanes and the loop together
unit-loop-delay: $(LOOP_BUILD)/delay/Vloop_delay_tb
	$(LOOP_BUILD)/delay/Vloop_delay_tb

$(LOOP_BUILD)/delay/Vloop_delay_tb: $(LOOP_DELAY_SOURCES)
	@mkdir -p $(@D)
	$(LOOP_VERILATOR) $(LOOP_FLAGS) --top-module loop_delay_tb -Mdir $(@D) -o Vloop_delay_tb $(LOOP_DELAY_SOURCES)
