# Timing loop mutants that only the unit benches can reject

.PHONY: unit-loop-mutant-step-floor unit-loop-mutant-modulo-bit

# The loop filter's step with 'w16_v < ONE' stuck at 0 is W16 + v even below 1.0. In the top-level runs no
# kept pair has W inside its limits and W16 + v under 1.0, which at W = 1.1 takes a correction beyond -0.1
# sample. The NCO bench's filter reference holds the step at 1.0 there and must reject the mutant.
LOOP_STEP_MUTANT_BUILD := $(LOOP_BUILD)/mutant_step_floor

unit-loop-mutant-step-floor: $(LOOP_STEP_MUTANT_BUILD)/Vnco_tb
	@if $(LOOP_STEP_MUTANT_BUILD)/Vnco_tb > $(LOOP_STEP_MUTANT_BUILD)/run.log 2>&1; then \
	    cat $(LOOP_STEP_MUTANT_BUILD)/run.log; echo "the NCO bench passed the loop filter's step without its floor"; exit 1; \
	fi
	@grep -m 1 '^FAIL' $(LOOP_STEP_MUTANT_BUILD)/run.log | \
	    grep -E '^FAIL filter step at pair [0-9]+: got [0-9]+, expected 65536$$' || \
	    { tail -20 $(LOOP_STEP_MUTANT_BUILD)/run.log; echo "the NCO bench failed, but not on the step's floor"; exit 1; }
	@if grep '^FAIL' $(LOOP_STEP_MUTANT_BUILD)/run.log | grep -v '^FAIL filter step '; then \
	    echo "the step without its floor failed more than the step"; exit 1; \
	fi
	@echo "the NCO bench rejects the loop filter's step without its floor, as it must"

$(LOOP_STEP_MUTANT_BUILD)/Vnco_tb: $(LOOP_NCO_SOURCES)
	@mkdir -p $(@D)
	sed -e "s/assign step_within = (w16_v < ONE) ?/assign step_within = 1'b0 ?/" \
	    rtl/loop_filter.sv > $(@D)/loop_filter.sv
	@[ "$$(diff rtl/loop_filter.sv $(@D)/loop_filter.sv | grep -c '^[<>]')" = 2 ] && \
	    diff rtl/loop_filter.sv $(@D)/loop_filter.sv | grep -q "^> *assign step_within = 1'b0 ?" || \
	    { echo "no comparison of the step with 1.0 to change"; exit 1; }
	$(LOOP_VERILATOR) $(LOOP_FLAGS) --top-module nco_tb -Mdir $(@D) -o Vnco_tb \
	    $(subst rtl/loop_filter.sv,$(@D)/loop_filter.sv,$(LOOP_NCO_SOURCES))

# The phase estimator with bit 20 of phase_moved inverted adds or removes 2^20 at every modulo step it takes.
# With one step or none, p_E drops that bit and the sign is unchanged, so p_E is right while the phase at E
# lies within two W_est of zero, as in every top-level replay. Further out the moved bit changes the next
# step's decision. The NCO bench enters replays from a 16-sample period to get there, and must reject the
# mutant on p_E and what follows from it.
LOOP_MODULO_MUTANT_BUILD := $(LOOP_BUILD)/mutant_modulo_bit

unit-loop-mutant-modulo-bit: $(LOOP_MODULO_MUTANT_BUILD)/Vnco_tb
	@if $(LOOP_MODULO_MUTANT_BUILD)/Vnco_tb > $(LOOP_MODULO_MUTANT_BUILD)/run.log 2>&1; then \
	    cat $(LOOP_MODULO_MUTANT_BUILD)/run.log; echo "the NCO bench passed the modulo step with bit 20 inverted"; exit 1; \
	fi
	@grep -m 1 '^FAIL' $(LOOP_MODULO_MUTANT_BUILD)/run.log | \
	    grep -E '^FAIL p_est 58 edges after mark2 at pair [0-9]+: got [0-9]+, expected [0-9]+$$' || \
	    { tail -20 $(LOOP_MODULO_MUTANT_BUILD)/run.log; echo "the NCO bench failed, but not on p_E"; exit 1; }
	@if grep -E '^FAIL (w_est|estimate missing|filter|the )' $(LOOP_MODULO_MUTANT_BUILD)/run.log; then \
	    echo "the inverted modulo bit failed more than p_E and what follows from it"; exit 1; \
	fi
	@echo "the NCO bench rejects the modulo step with bit 20 inverted, as it must"

$(LOOP_MODULO_MUTANT_BUILD)/Vnco_tb: $(LOOP_NCO_SOURCES)
	@mkdir -p $(@D)
	sed -e "s/^\( *assign phase_moved *= \)\(.*\);$$/\1(\2) ^ 37'sh00_0010_0000;/" \
	    rtl/phase_estimator.sv > $(@D)/phase_estimator.sv
	@[ "$$(diff rtl/phase_estimator.sv $(@D)/phase_estimator.sv | grep -c '^[<>]')" = 2 ] && \
	    diff rtl/phase_estimator.sv $(@D)/phase_estimator.sv | grep -q "^> *assign phase_moved .* ^ 37'sh00_0010_0000;" || \
	    { echo "no phase_moved to change"; exit 1; }
	$(LOOP_VERILATOR) $(LOOP_FLAGS) --top-module nco_tb -Mdir $(@D) -o Vnco_tb \
	    $(subst rtl/phase_estimator.sv,$(@D)/phase_estimator.sv,$(LOOP_NCO_SOURCES))
