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
