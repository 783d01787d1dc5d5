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

# Sign-off's mutant that holds bit 2 of the multiply's step count at 0 survives the top-level runs: the
# multiply then takes 7 steps instead of 11, the product is short by a whole number of periods, which the
# modulo removes, and p_E lands at the 54th edge after mark2 instead of the 58th, still ahead of the load
# pair. The NCO bench times the estimate to the edge and must reject it.
LOOP_NCO_MUTANT_BUILD := $(LOOP_BUILD)/nco_mutant

.PHONY: unit-loop-nco-mutant

unit-loop-nco-mutant: $(LOOP_NCO_MUTANT_BUILD)/Vnco_tb
	@if $(LOOP_NCO_MUTANT_BUILD)/Vnco_tb > $(LOOP_NCO_MUTANT_BUILD)/run.log 2>&1; then \
	    cat $(LOOP_NCO_MUTANT_BUILD)/run.log; echo "the NCO bench passed the multiply with a stuck step count"; exit 1; \
	fi
	@grep -m 1 '^FAIL' $(LOOP_NCO_MUTANT_BUILD)/run.log | grep -E '^FAIL p_est [0-9]+ edges after mark2 ' || \
	    { tail -20 $(LOOP_NCO_MUTANT_BUILD)/run.log; echo "the NCO bench failed, but not on the estimate's edge"; exit 1; }
	@if grep -E '^FAIL (w_est|p_est|estimate missing) at load' $(LOOP_NCO_MUTANT_BUILD)/run.log; then \
	    echo "the stuck step count changed the estimate itself"; exit 1; \
	fi
	@echo "the NCO bench rejects the multiply with a stuck step count, as it must"

$(LOOP_NCO_MUTANT_BUILD)/Vnco_tb: $(LOOP_NCO_SOURCES)
	@mkdir -p $(@D)
	sed -e "/^ *MULTIPLY: begin/,/^ *PHASE: begin/ s/bit_index <= bit_index - 5'd1;/bit_index <= (bit_index - 5'd1) \& 5'b11011;/" \
	    rtl/phase_estimator.sv > $(@D)/phase_estimator.sv
	@[ "$$(diff rtl/phase_estimator.sv $(@D)/phase_estimator.sv | grep -c '^>')" = 1 ] || \
	    { echo "no multiply step count to change"; exit 1; }
	$(LOOP_VERILATOR) $(LOOP_FLAGS) --top-module nco_tb -Mdir $(@D) -o Vnco_tb \
	    $(subst rtl/phase_estimator.sv,$(@D)/phase_estimator.sv,$(LOOP_NCO_SOURCES))
