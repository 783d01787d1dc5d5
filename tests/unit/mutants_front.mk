# Front-end mutants that only the unit benches can see

# Sign-off's mutant that holds bit 3 of a pre-add sum at 1 survives the top-level runs. At the block's 13
# taps it hits lane 1 (e[2n+1]) on tap pair 4, whose coefficient h[4] is 0 by default and is never written
# at the top, so the product stays 0. The equalizer bench gives every tap alone a gain of 1 and must fail
# on tap 4 of lane 1 and nowhere else in that stretch. The copy ORs the bit into that one sum.
FRONT_EQ_SUM_BIT_BUILD := $(FRONT_BUILD)/eq_mutant_sum_bit
FRONT_EQ_SUM_BIT_TAPS  := 13

.PHONY: unit-front-eq-mutant-sum-bit

unit-front-eq-mutant-sum-bit: $(FRONT_EQ_SUM_BIT_BUILD)/Veq_tb
	@if $(FRONT_EQ_SUM_BIT_BUILD)/Veq_tb $(FRONT_RUN) > $(FRONT_EQ_SUM_BIT_BUILD)/run.log 2>&1; then \
	    cat $(FRONT_EQ_SUM_BIT_BUILD)/run.log; echo "the equalizer bench passed a pre-add sum with bit 3 stuck at 1"; \
	    exit 1; \
	fi
	@grep -m 1 '^FAIL' $(FRONT_EQ_SUM_BIT_BUILD)/run.log | grep -E '^FAIL tap 4 alone on lane 1: ' || \
	    { tail -20 $(FRONT_EQ_SUM_BIT_BUILD)/run.log; echo "the equalizer bench failed, but not on tap 4 of lane 1"; \
	      exit 1; }
	@if grep '^FAIL tap ' $(FRONT_EQ_SUM_BIT_BUILD)/run.log | grep -v '^FAIL tap 4 alone on lane 1: '; then \
	    echo "the stuck bit showed on another tap or lane"; exit 1; \
	fi
	@echo "the equalizer bench rejects the pre-add sum with bit 3 stuck at 1, as it must"

$(FRONT_EQ_SUM_BIT_BUILD)/Veq_tb: $(FRONT_EQ_SOURCES)
	@mkdir -p $(@D)
	sed -e "s/^\( *folded\[lane\]\[k\] <= \)\(9'(window\[k+1-lane\]) + 9'(window\[TAPS-k-lane\])\);$$/\1(\2) | ((lane == 1 \&\& k == 4) ? 9'd8 : 9'd0);/" \
	    rtl/equalizer.sv > $(@D)/equalizer.sv
	@[ "$$(diff rtl/equalizer.sv $(@D)/equalizer.sv | grep -c '^[<>]')" = 2 ] || \
	    { echo "no pre-add sum to change"; exit 1; }
	$(FRONT_VERILATOR) $(FRONT_FLAGS) -GTAPS=$(FRONT_EQ_SUM_BIT_TAPS) --top-module eq_tb -Mdir $(@D) -o Veq_tb \
	    $(subst rtl/equalizer.sv,$(@D)/equalizer.sv,$(FRONT_EQ_SOURCES))

# Sign-off's mutant that leaves lane 1's y_valid without a reset survives the top-level runs. The flop still
# loads h2_valid at every edge, and h2_valid is 0 in reset, so y_valid is stale only from the reset's fall to
# the next edge. Inside the block the reset is synchronized and spans that edge, and the loop's registers
# that read y_valid are in reset with it. The interpolator bench drops the reset between two edges with both
# lanes busy, and must fail only on y_valid reading 2 (lane 1 alone) before the next edge.
LOOP_INTERP_LANE1_VALID_BUILD := $(LOOP_BUILD)/interp_mutant_lane1_valid
LOOP_INTERP_LANE1_VALID_RTL   := rtl/farrow_coeff.sv rtl/interp_lane.sv \
                                 $(LOOP_INTERP_LANE1_VALID_BUILD)/interp_lane_noreset.sv \
                                 $(LOOP_INTERP_LANE1_VALID_BUILD)/interpolator.sv

.PHONY: unit-loop-interp-mutant-lane1-valid

unit-loop-interp-mutant-lane1-valid: $(LOOP_INTERP_LANE1_VALID_BUILD)/Vinterp_tb
	@if $(LOOP_INTERP_LANE1_VALID_BUILD)/Vinterp_tb > $(LOOP_INTERP_LANE1_VALID_BUILD)/run.log 2>&1; then \
	    cat $(LOOP_INTERP_LANE1_VALID_BUILD)/run.log; echo "the interpolator bench passed lane 1's y_valid without its reset"; \
	    exit 1; \
	fi
	@grep -m 1 '^FAIL' $(LOOP_INTERP_LANE1_VALID_BUILD)/run.log | \
	    grep -E '^FAIL y_valid (during|after) short reset [0-9]+: got 2, expected 0$$' || \
	    { tail -20 $(LOOP_INTERP_LANE1_VALID_BUILD)/run.log; echo "the interpolator bench failed, but not on lane 1's y_valid in reset"; \
	      exit 1; }
	@if grep '^FAIL' $(LOOP_INTERP_LANE1_VALID_BUILD)/run.log | grep -vE '^FAIL y_valid (during|after) short reset [0-9]+: got 2, expected 0$$'; then \
	    echo "the missing reset showed on another output"; exit 1; \
	fi
	@echo "the interpolator bench rejects lane 1's y_valid without its reset, as it must"

# Lane 0 keeps the original module. Lane 1 gets a renamed copy in which y_valid is a plain flop.
$(LOOP_INTERP_LANE1_VALID_BUILD)/Vinterp_tb: $(LOOP_INTERP_SOURCES)
	@mkdir -p $(@D)
	sed -e 's/^module interp_lane (/module interp_lane_noreset (/' \
	    -e "/^ *y_valid <= 1'b0;$$/d" \
	    -e '/^ *y_valid <= h2_valid;$$/d' \
	    -e 's/^endmodule$$/  always_ff @(posedge clk) y_valid <= h2_valid;\n\nendmodule/' \
	    rtl/interp_lane.sv > $(@D)/interp_lane_noreset.sv
	@[ "$$(diff rtl/interp_lane.sv $(@D)/interp_lane_noreset.sv | grep -c '^<')" = 3 ] && \
	 [ "$$(diff rtl/interp_lane.sv $(@D)/interp_lane_noreset.sv | grep -c '^>')" = 3 ] || \
	    { echo "no reset of y_valid to remove"; exit 1; }
	sed -e 's/^  interp_lane u_lane1 (/  interp_lane_noreset u_lane1 (/' rtl/interpolator.sv > $(@D)/interpolator.sv
	@[ "$$(diff rtl/interpolator.sv $(@D)/interpolator.sv | grep -c '^[<>]')" = 2 ] || \
	    { echo "no lane 1 instance to change"; exit 1; }
	$(LOOP_VERILATOR) $(LOOP_FLAGS) --top-module interp_tb -Mdir $(@D) -o Vinterp_tb \
	    $(LOOP_INTERP_LANE1_VALID_RTL) tests/unit/interp_tb.sv
