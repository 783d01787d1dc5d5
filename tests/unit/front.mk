# Unit testbenches of the equalizer, asymmetry compensator and slicer

FRONT_BUILD     := build/unit/front
FRONT_VERILATOR ?= verilator
FRONT_FLAGS     := --binary --timing -Wno-fatal -j 4 --x-assign unique --x-initial unique
FRONT_RUN       := +verilator+rand+reset+2 +verilator+seed+7
FRONT_GATE      := rtl/clock_gate.sv sim/cells/sg13g2_slgcp_1.v

FRONT_EQ_SOURCES := rtl/afe_capture.sv $(FRONT_GATE) rtl/eq_regs.sv rtl/equalizer.sv tests/unit/eq_tb.sv

FRONT_ASC_SOURCES := rtl/bt_pkg.sv $(FRONT_GATE) rtl/asc_regs.sv rtl/asym_comp.sv tests/unit/asc_tb.sv

FRONT_SLICER_SOURCES := rtl/bt_pkg.sv $(FRONT_GATE) rtl/run_corrector.sv rtl/packer.sv rtl/slicer_regs.sv \
                        rtl/slicer.sv tests/unit/slicer_tb.sv

FRONT_TAPS := 7 9 11 13

.PHONY: unit-front unit-front-eq unit-front-asc unit-front-slicer

unit-front: unit-front-eq unit-front-asc unit-front-slicer

# equalizer, once per tap count
unit-front-eq: $(foreach taps,$(FRONT_TAPS),$(FRONT_BUILD)/eq_taps$(taps)/Veq_tb)
	for taps in $(FRONT_TAPS); do $(FRONT_BUILD)/eq_taps$$taps/Veq_tb $(FRONT_RUN) || exit 1; done

$(FRONT_BUILD)/eq_taps%/Veq_tb: $(FRONT_EQ_SOURCES)
	@mkdir -p $(@D)
	$(FRONT_VERILATOR) $(FRONT_FLAGS) -GTAPS=$* --top-module eq_tb -Mdir $(@D) -o Veq_tb $(FRONT_EQ_SOURCES)

# asymmetry compensator
unit-front-asc: $(FRONT_BUILD)/asc/Vasc_tb
	$(FRONT_BUILD)/asc/Vasc_tb $(FRONT_RUN)

$(FRONT_BUILD)/asc/Vasc_tb: $(FRONT_ASC_SOURCES)
	@mkdir -p $(@D)
	$(FRONT_VERILATOR) $(FRONT_FLAGS) --top-module asc_tb -Mdir $(@D) -o Vasc_tb $(FRONT_ASC_SOURCES)

# slicer and packer
unit-front-slicer: $(FRONT_BUILD)/slicer/Vslicer_tb
	$(FRONT_BUILD)/slicer/Vslicer_tb $(FRONT_RUN)

$(FRONT_BUILD)/slicer/Vslicer_tb: $(FRONT_SLICER_SOURCES)
	@mkdir -p $(@D)
	$(FRONT_VERILATOR) $(FRONT_FLAGS) --top-module slicer_tb -Mdir $(@D) -o Vslicer_tb $(FRONT_SLICER_SOURCES)

# Sign-off's mutant that leaves the equalizer's pre-add register (folded) without a reset survives the
# top-level runs: inside the block the reset is synchronized, so it spans edges, and the register reloads
# at those edges from a delay line held at zero. A reset between two edges leaves it stale, and the
# equalizer bench must reject it. The copy takes the reset off that one register, as sign-off does.
FRONT_EQ_MUTANT_BUILD := $(FRONT_BUILD)/eq_mutant

.PHONY: unit-front-eq-mutant

unit-front-eq-mutant: $(FRONT_EQ_MUTANT_BUILD)/Veq_tb
	@if $(FRONT_EQ_MUTANT_BUILD)/Veq_tb $(FRONT_RUN) > $(FRONT_EQ_MUTANT_BUILD)/run.log 2>&1; then \
	    cat $(FRONT_EQ_MUTANT_BUILD)/run.log; echo "the equalizer bench passed the pre-add register without its reset"; \
	    exit 1; \
	fi
	@grep -m 1 '^FAIL' $(FRONT_EQ_MUTANT_BUILD)/run.log | grep -E '^FAIL equalizer [0-9]+ edges after a short reset' || \
	    { tail -20 $(FRONT_EQ_MUTANT_BUILD)/run.log; echo "the equalizer bench failed, but not after a short reset"; \
	      exit 1; }
	@echo "the equalizer bench rejects the pre-add register without its reset, as it must"

$(FRONT_EQ_MUTANT_BUILD)/Veq_tb: $(FRONT_EQ_SOURCES)
	@mkdir -p $(@D)
	sed -e "/stage 1: symmetric pre-add/,/stage 2: coefficient multiply/ { s/ or negedge rst_n//; s/if (!rst_n)/if (1'b0)/ }" \
	    rtl/equalizer.sv > $(@D)/equalizer.sv
	@[ "$$(diff rtl/equalizer.sv $(@D)/equalizer.sv | grep -c '^>')" = 2 ] || \
	    { echo "no reset of the pre-add register to remove"; exit 1; }
	$(FRONT_VERILATOR) $(FRONT_FLAGS) --top-module eq_tb -Mdir $(@D) -o Veq_tb \
	    $(subst rtl/equalizer.sv,$(@D)/equalizer.sv,$(FRONT_EQ_SOURCES))
