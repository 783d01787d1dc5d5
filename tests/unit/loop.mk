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

# Frame check, frame flag, frame term, gain raise and station 2 registers, each with one rule changed. The
# loop delay bench must reject every one on the check named in its _FAIL pattern, which is matched against
# the bench's first FAIL line.
LOOP_DELAY_MUTANT_BUILD := $(LOOP_BUILD)/delay_mutants

LOOP_DELAY_MUTANTS := frame-limit frame-error frame-restart frame-first sync-runs sync-reset held-mirror \
                      nearest-first early-trusted late-open held-restart trust-restart agree-sign agree-larger \
                      lone-flag lone-early lone-second lone-late flag-alone flag-resume flag-last-pair flag-check-off flag-loss term-early term-octave \
                      start-floor octave-live octave-floor gain-octave gain-refresh gain-refresh-inverted \
                      frame-len-reset sync-runs-width signoff-mirror-inverted signoff-smaller-bit \
                      signoff-early-inverted signoff-early-branch signoff-early-late \
                      length-shorter length-shorter-second length-longer length-longer-second length-as-long \
                      length-as-long-second length-untrusted length-held length-ending \
                      length-mirror length-held-stored length-second-lane length-saturation length-restart \
                      length-reopen-early signoff-held-length

# a frame whose error is exactly the limit falls out of the window
LOOP_DELAY_MUTANT_FILE_frame-limit := run_length_fd
LOOP_DELAY_MUTANT_SED_frame-limit  := s/^\( *at_limit *= \)folded == error_limit;/\11'b0;/
LOOP_DELAY_MUTANT_FAIL_frame-limit := ^FAIL frame taken at edge [0-9]+: got 0, expected 1$$

LOOP_DELAY_MUTANT_FILE_frame-error := run_length_fd
LOOP_DELAY_MUTANT_SED_frame-error  := s/^\( *ended_error *= \)error_of\[second\];/\1error_of[second] + 9'sd1;/
LOOP_DELAY_MUTANT_FAIL_frame-error := ^FAIL frame error at edge [0-9]+: got 1, expected 0$$

LOOP_DELAY_MUTANT_FILE_frame-restart := run_length_fd
LOOP_DELAY_MUTANT_SED_frame-restart  := s/^\( *next_marks *= \)'0;/\1next_marks;/
LOOP_DELAY_MUTANT_FAIL_frame-restart := ^FAIL frame taken at edge [0-9]+: got 1, expected 0$$

LOOP_DELAY_MUTANT_FILE_frame-first := run_length_fd
LOOP_DELAY_MUTANT_SED_frame-first  := s/(mark && next_marks != 2'd2)/(mark \&\& next_marks == 2'd0)/
LOOP_DELAY_MUTANT_FAIL_frame-first := ^FAIL frame taken at edge [0-9]+: got 1, expected 0$$

LOOP_DELAY_MUTANT_FILE_sync-runs := run_length_fd
LOOP_DELAY_MUTANT_SED_sync-runs  := s/^\( *assign sync_needed *= \).*;/\12'd1;/
LOOP_DELAY_MUTANT_FAIL_sync-runs := ^FAIL frame taken at edge [0-9]+: got 1, expected 0$$

# the long-run count restarts at a mark, so a run of 10 before a CD sync takes its mark
LOOP_DELAY_MUTANT_FILE_sync-reset := run_length_fd
LOOP_DELAY_MUTANT_SED_sync-reset  := s/^\( *mark = 1'b1;\)/\1 next_long_runs = '0;/
LOOP_DELAY_MUTANT_FAIL_sync-reset := ^FAIL frame taken at edge [0-9]+: got 0, expected 1$$

# Sign-off's surviving mutants of the frame detector as first written, carried to its present form: the
# first symbol's mirror compare inverted, bit 1 of a negative error stuck at 1 where the smaller of two
# errors is chosen, and the early flag of an untrusted mark inverted
LOOP_DELAY_MUTANT_FILE_signoff-mirror-inverted := run_length_fd
LOOP_DELAY_MUTANT_SED_signoff-mirror-inverted  := s/^\( *mirror\[0\] *= held && !negative && near && difference\[7:0\] \)==/\1!=/
LOOP_DELAY_MUTANT_FAIL_signoff-mirror-inverted := ^FAIL frame taken at edge [0-9]+: got 1, expected 0$$
LOOP_DELAY_MUTANT_FILE_signoff-smaller-bit := run_length_fd
LOOP_DELAY_MUTANT_SED_signoff-smaller-bit  := s/error\[8\] ? error >= last_error/error[8] ? (error | 9'sd2) >= last_error/
LOOP_DELAY_MUTANT_FILE_signoff-early-inverted := run_length_fd
LOOP_DELAY_MUTANT_SED_signoff-early-inverted  := s/^\( *next_early *= \)under\[second\];/\1!under[second];/
LOOP_DELAY_MUTANT_FAIL_signoff-early-inverted := ^FAIL frame move at edge [0-9]+: got 0, expected 1$$
LOOP_DELAY_MUTANT_FAIL_signoff-smaller-bit := ^FAIL frame error at edge [0-9]+: got -3, expected -2$$

# Sign-off's surviving mutants of the detector in its present form, each confined to the logic of the
# early flag: the untrusted mark's condition inverted, so that the flag follows every plain symbol and
# an untrusted mark leaves it; and its late term inverted, so that a trusted mark before the window sets
# the flag and a trusted late mark keeps it
LOOP_DELAY_MUTANT_FILE_signoff-early-branch := run_length_fd
LOOP_DELAY_MUTANT_SED_signoff-early-branch  := s/^\( *next_early *= \)under\[second\];/\1next_early;/; \
                                               s/^\( *next_frame_count = next_frame_count + 12'd1;\)$$/\1 next_early = under[second];/
LOOP_DELAY_MUTANT_LINES_signoff-early-branch := 2
LOOP_DELAY_MUTANT_FAIL_signoff-early-branch := ^FAIL frame move at edge [0-9]+: got 0, expected 1$$
LOOP_DELAY_MUTANT_FILE_signoff-early-late := run_length_fd
LOOP_DELAY_MUTANT_SED_signoff-early-late  := s/^\( *next_early *= \)under\[second\];/\1next_trusted ? next_early : under[second];/; \
                                             s/^\( *next_frame_count = next_frame_count + 12'd1;\)$$/\1 if (mark \&\& running \&\& !late[second] \&\& next_trusted) next_early = under[second];/
LOOP_DELAY_MUTANT_LINES_signoff-early-late := 2
LOOP_DELAY_MUTANT_FAIL_signoff-early-late := ^FAIL frame move at edge [0-9]+: got 0, expected 1$$

# Mark lengths. The window's margins of one symbol and the untrusted count's test before the window are
# changed on each lane, then the length that a held mark, the first two marks after a restart and a mark
# on the second lane hand to the count, and the early flag that a longer mark in the window clears.
LOOP_DELAY_MUTANT_FILE_length-shorter := run_length_fd
LOOP_DELAY_MUTANT_SED_length-shorter  := s/^\( *shorter\[0\] *= gap < \)-6'sd1;/\16'sd0;/
LOOP_DELAY_MUTANT_FAIL_length-shorter := ^FAIL frame taken at edge [0-9]+: got 0, expected 1$$

LOOP_DELAY_MUTANT_FILE_length-shorter-second := run_length_fd
LOOP_DELAY_MUTANT_SED_length-shorter-second  := s/^\( *shorter\[1\] *= top ? shorter\[0\] : gap < \)-6'sd2;/\1-6'sd1;/
LOOP_DELAY_MUTANT_FAIL_length-shorter-second := ^FAIL frame taken at edge [0-9]+: got 0, expected 1$$

LOOP_DELAY_MUTANT_FILE_length-longer := run_length_fd
LOOP_DELAY_MUTANT_SED_length-longer  := s/^\( *longer\[0\] *= gap >= \)6'sd2;/\16'sd1;/
LOOP_DELAY_MUTANT_FAIL_length-longer := ^FAIL frame taken at edge [0-9]+: got 0, expected 1$$

LOOP_DELAY_MUTANT_FILE_length-longer-second := run_length_fd
LOOP_DELAY_MUTANT_SED_length-longer-second  := s/^\( *longer\[1\] *= top ? longer\[0\] : gap >= \)6'sd1;/\16'sd0;/
LOOP_DELAY_MUTANT_FAIL_length-longer-second := ^FAIL frame taken at edge [0-9]+: got 0, expected 1$$

LOOP_DELAY_MUTANT_FILE_length-as-long := run_length_fd
LOOP_DELAY_MUTANT_SED_length-as-long  := s/^\( *as_long\[0\] *= gap \)>= 6'sd0;/\1> 6'sd0;/
LOOP_DELAY_MUTANT_FAIL_length-as-long := ^FAIL frame move at edge [0-9]+: got 0, expected 1$$

LOOP_DELAY_MUTANT_FILE_length-as-long-second := run_length_fd
LOOP_DELAY_MUTANT_SED_length-as-long-second  := s/^\( *as_long\[1\] *= top ? as_long\[0\] : gap \)>= -6'sd1;/\1> -6'sd1;/
LOOP_DELAY_MUTANT_FAIL_length-as-long-second := ^FAIL frame taken at edge [0-9]+: got 1, expected 0$$

LOOP_DELAY_MUTANT_FILE_length-untrusted := run_length_fd
LOOP_DELAY_MUTANT_SED_length-untrusted  := s/ && as_long\[second\])))/)))/
LOOP_DELAY_MUTANT_FAIL_length-untrusted := ^FAIL frame taken at edge [0-9]+: got 0, expected 1$$

LOOP_DELAY_MUTANT_FILE_length-held := run_length_fd
LOOP_DELAY_MUTANT_SED_length-held  := s/(mark && running && in_window\[second\] && !shorter\[second\] && under\[second\])/(mark \&\& running \&\& in_window[second] \&\& under[second])/
LOOP_DELAY_MUTANT_FAIL_length-held := ^FAIL frame taken at edge [0-9]+: got 1, expected 0$$

LOOP_DELAY_MUTANT_FILE_length-ending := run_length_fd
LOOP_DELAY_MUTANT_SED_length-ending  := s/(mark && running && in_window\[second\] && !shorter\[second\]) begin/(mark \&\& running \&\& in_window[second]) begin/
LOOP_DELAY_MUTANT_FAIL_length-ending := ^FAIL frame taken at edge [0-9]+: got 1, expected 0$$

LOOP_DELAY_MUTANT_FILE_length-mirror := run_length_fd
LOOP_DELAY_MUTANT_SED_length-mirror  := s/^\( *next_open_length = \)held_length;/\1next_open_length;/
LOOP_DELAY_MUTANT_FAIL_length-mirror := ^FAIL frame taken at edge [0-9]+: got 0, expected 1$$

# the held mark's length never stored, so the count it opens at its mirror keeps the reset length of 0
LOOP_DELAY_MUTANT_FILE_length-held-stored := run_length_fd
LOOP_DELAY_MUTANT_SED_length-held-stored  := s/^\( *held_length   <= \)next_held_length;/\1held_length;/
LOOP_DELAY_MUTANT_FAIL_length-held-stored := ^FAIL frame taken at edge [0-9]+: got 0, expected 1$$

LOOP_DELAY_MUTANT_FILE_length-second-lane := run_length_fd
LOOP_DELAY_MUTANT_SED_length-second-lane  := s/^\( *length_of\[1\] = top ? RUN_LIMIT : \)run + 5'd1;/\1run;/
LOOP_DELAY_MUTANT_FAIL_length-second-lane := ^FAIL frame taken at edge [0-9]+: got 0, expected 1$$

LOOP_DELAY_MUTANT_FILE_length-saturation := run_length_fd
LOOP_DELAY_MUTANT_SED_length-saturation  := s/^\( *length_of\[1\] = \)top ? RUN_LIMIT : /\1/
LOOP_DELAY_MUTANT_FAIL_length-saturation := ^FAIL frame taken at edge [0-9]+: got 0, expected 1$$

LOOP_DELAY_MUTANT_FILE_length-restart := run_length_fd
LOOP_DELAY_MUTANT_SED_length-restart  := /(mark && next_marks != 2'd2)/,/^ *running *= 1'b0;/ s/^\( *next_open_length = \)length_of\[second\];/\1next_open_length;/
LOOP_DELAY_MUTANT_FAIL_length-restart := ^FAIL frame taken at edge [0-9]+: got 0, expected 1$$

LOOP_DELAY_MUTANT_FILE_length-reopen-early := run_length_fd
LOOP_DELAY_MUTANT_SED_length-reopen-early  := /the mark that opened the count was no sync/,/^ *running *= 1'b0;/ s/^\( *next_early *= \)1'b0;/\1next_early;/
LOOP_DELAY_MUTANT_FAIL_length-reopen-early := ^FAIL frame move at edge [0-9]+: got 0, expected 1$$

# Sign-off's surviving mutant of the held branch, stuck at 0 in the logic of the opening length alone: a
# held mark hands its length to the count at once, and later marks in the window are weighed against it.
LOOP_DELAY_MUTANT_FILE_signoff-held-length := run_length_fd
LOOP_DELAY_MUTANT_SED_signoff-held-length  := s/^\( *next_held_length   = length_of\[second\];\)$$/\1 next_open_length = length_of[second];/
LOOP_DELAY_MUTANT_FAIL_signoff-held-length := ^FAIL frame taken at edge [0-9]+: got 0, expected 1$$

# the held early mark ends its frame at frame_len instead of its mirror image
LOOP_DELAY_MUTANT_FILE_held-mirror := run_length_fd
LOOP_DELAY_MUTANT_SED_held-mirror  := s/^\( *mirror\[0\] *= held && \).*;/\1difference == 13'sd0;/; \
                                      s/^\( *mirror\[1\] *= held && \).*;/\1minus_one;/
LOOP_DELAY_MUTANT_LINES_held-mirror := 2
LOOP_DELAY_MUTANT_FAIL_held-mirror := ^FAIL frame taken at edge [0-9]+: got 1, expected 0$$

# the first mark in the window ends the frame, early or not
LOOP_DELAY_MUTANT_FILE_nearest-first := run_length_fd
LOOP_DELAY_MUTANT_SED_nearest-first  := s/(mark && running && in_window\[second\] && !shorter\[second\] && under\[second\])/(mark \&\& running \&\& 1'b0)/
LOOP_DELAY_MUTANT_FAIL_nearest-first := ^FAIL frame taken at edge [0-9]+: got 1, expected 0$$

LOOP_DELAY_MUTANT_FILE_early-trusted := run_length_fd
LOOP_DELAY_MUTANT_SED_early-trusted  := s/(late\[second\] || (!next_trusted && under/(late[second] || (under/
LOOP_DELAY_MUTANT_FAIL_early-trusted := ^FAIL frame taken at edge [0-9]+: got 0, expected 1$$

LOOP_DELAY_MUTANT_FILE_late-open := run_length_fd
LOOP_DELAY_MUTANT_SED_late-open  := s/(late\[second\] || (!next_trusted/((late[second] \&\& !next_trusted) || (!next_trusted/
LOOP_DELAY_MUTANT_FAIL_late-open := ^FAIL frame taken at edge [0-9]+: got 0, expected 1$$

LOOP_DELAY_MUTANT_FILE_held-restart := run_length_fd
LOOP_DELAY_MUTANT_SED_held-restart  := s/^\( *next_held      = \)1'b0;/\1next_held;/
LOOP_DELAY_MUTANT_FAIL_held-restart := ^FAIL frame taken at edge [0-9]+: got 1, expected 0$$

LOOP_DELAY_MUTANT_FILE_trust-restart := run_length_fd
LOOP_DELAY_MUTANT_SED_trust-restart  := s/^\( *next_trusted   = \)1'b0;/\1next_trusted;/
LOOP_DELAY_MUTANT_FAIL_trust-restart := ^FAIL frame move at edge [0-9]+: got 1, expected 0$$

# frames agree by the sign of dN alone, so 0 agrees with a long frame
LOOP_DELAY_MUTANT_FILE_agree-sign := run_length_fd
LOOP_DELAY_MUTANT_SED_agree-sign  := s/^\( *assign same_way *= \).*;/\1error[8] == last_error[8];/
LOOP_DELAY_MUTANT_FAIL_agree-sign := ^FAIL frame move at edge [0-9]+: got 1, expected 0$$

LOOP_DELAY_MUTANT_FILE_agree-larger := run_length_fd
LOOP_DELAY_MUTANT_SED_agree-larger  := s/(frame_agree && !smaller)/(frame_agree \&\& smaller)/
LOOP_DELAY_MUTANT_FAIL_agree-larger := ^FAIL frame error at edge [0-9]+: got -4, expected -2$$

LOOP_DELAY_MUTANT_FILE_lone-flag := lock_detect
LOOP_DELAY_MUTANT_SED_lone-flag  := s/(frame_alone && !base_frame)/frame_alone/
LOOP_DELAY_MUTANT_FAIL_lone-flag := ^FAIL frame move at edge [0-9]+: got 1, expected 0$$

# a frame after an early untrusted mark moves W alone
LOOP_DELAY_MUTANT_FILE_lone-early := run_length_fd
LOOP_DELAY_MUTANT_SED_lone-early  := s/^\( *assign frame_alone *= !trusted\) && !early;/\1;/
LOOP_DELAY_MUTANT_FAIL_lone-early := ^FAIL frame move at edge [0-9]+: got 1, expected 0$$

LOOP_DELAY_MUTANT_FILE_lone-second := run_length_fd
LOOP_DELAY_MUTANT_SED_lone-second  := s/^\( *next_early *= \)next_marks == 2'd1 .*;/\11'b0;/
LOOP_DELAY_MUTANT_FAIL_lone-second := ^FAIL frame move at edge [0-9]+: got 1, expected 0$$

# a late mark counts as early, so the frame after it never moves W alone
LOOP_DELAY_MUTANT_FILE_lone-late := run_length_fd
LOOP_DELAY_MUTANT_SED_lone-late  := s/^\( *next_early *= \)under\[second\];/\11'b1;/
LOOP_DELAY_MUTANT_FAIL_lone-late := ^FAIL frame move at edge [0-9]+: got 0, expected 1$$

# every frame moves the flag, lone and disagreeing ones too
LOOP_DELAY_MUTANT_FILE_flag-alone := lock_detect
LOOP_DELAY_MUTANT_SED_flag-alone  := s/(frame_valid && frame_agree) ? frame_error/frame_valid ? frame_error/
LOOP_DELAY_MUTANT_FAIL_flag-alone := ^FAIL frame flag at edge [0-9]+: got 1, expected 0$$

LOOP_DELAY_MUTANT_FILE_flag-resume := lock_detect
LOOP_DELAY_MUTANT_SED_flag-resume  := s/(pair_valid && pair_tags\[TAG_START\]) ? 1'b0 : frame_good/(pair_valid \&\& (pair_tags[TAG_START] || pair_tags[TAG_RESUME])) ? 1'b0 : frame_good/
LOOP_DELAY_MUTANT_FAIL_flag-resume := ^FAIL frame flag at edge [0-9]+: got 0, expected 1$$

LOOP_DELAY_MUTANT_FILE_flag-last-pair := lock_detect
LOOP_DELAY_MUTANT_SED_flag-last-pair  := s/^\( *assign framed *= \)next_frame /\1base_frame /
LOOP_DELAY_MUTANT_FAIL_flag-last-pair := ^FAIL lock at edge [0-9]+: got 0, expected 1$$

LOOP_DELAY_MUTANT_FILE_flag-check-off := lock_detect
LOOP_DELAY_MUTANT_SED_flag-check-off  := s/^\( *assign framed *= next_frame\) || !frame_check;/\1;/
LOOP_DELAY_MUTANT_FAIL_flag-check-off := ^FAIL lock at edge [0-9]+: got 0, expected 1$$

LOOP_DELAY_MUTANT_FILE_flag-loss := lock_detect
LOOP_DELAY_MUTANT_SED_flag-loss  := s/^\( *frame_good <= next_frame\) && !lost;/\1;/
LOOP_DELAY_MUTANT_FAIL_flag-loss := ^FAIL frame flag at edge [0-9]+: got 1, expected 0$$

LOOP_DELAY_MUTANT_FILE_term-early  := loop_filter
LOOP_DELAY_MUTANT_SED_term-early   := s/(30'(frame_term) <<< 13)/(30'(frame_valid ? 13'(frame_error) <<< frame_scale : 13'sd0) <<< 13)/
LOOP_DELAY_MUTANT_LINES_term-early := 2
LOOP_DELAY_MUTANT_FAIL_term-early  := ^FAIL W at the NCO at edge [0-9]+: got [0-9]+, expected [0-9]+$$

LOOP_DELAY_MUTANT_FILE_term-octave := loop_filter
LOOP_DELAY_MUTANT_SED_term-octave  := s/frame_scale = 4'(10 - k) + 4'(octave);/frame_scale = 4'(10 - k);/
LOOP_DELAY_MUTANT_FAIL_term-octave := ^FAIL frame term at edge [0-9]+: got -?[0-9]+, expected -?[0-9]+$$

LOOP_DELAY_MUTANT_FILE_start-floor := nco
LOOP_DELAY_MUTANT_SED_start-floor  := s/^\( *assign w_init_floor = \)(w_init < W_INIT_MIN) ? W_INIT_MIN : w_init;/\1w_init;/
LOOP_DELAY_MUTANT_FAIL_start-floor := ^FAIL W at the NCO at edge [0-9]+: got [0-9]+, expected 16777216$$

LOOP_DELAY_MUTANT_FILE_octave-live := timing_loop
LOOP_DELAY_MUTANT_SED_octave-live  := s/^\( *end else if \)(octave_load) begin/\1(1'b1) begin/
LOOP_DELAY_MUTANT_FAIL_octave-live := ^FAIL k[pi]_(acq|trk) in force at edge 0: got [0-9]+, expected [0-9]+$$

# Octave as floor(log2(W_init)) with no octave 4, the rule before rounding
LOOP_DELAY_MUTANT_FILE_octave-floor  := timing_loop
LOOP_DELAY_MUTANT_SED_octave-floor   := s/OCTAVE_1 = 16'd6144;/OCTAVE_1 = 16'd8192;/; s/OCTAVE_2 = 16'd12288;/OCTAVE_2 = 16'd16384;/; \
                                        s/OCTAVE_3 = 16'd24576;/OCTAVE_3 = 16'd32768;/; \
                                        s/logic \[15:0\] OCTAVE_4 = 16'd49152;/logic [16:0] OCTAVE_4 = 17'd65536;/
LOOP_DELAY_MUTANT_LINES_octave-floor := 4
LOOP_DELAY_MUTANT_FAIL_octave-floor  := ^FAIL k[pi]_(acq|trk) in force at edge [0-9]+: got [0-9]+, expected [0-9]+$$

LOOP_DELAY_MUTANT_FILE_gain-octave := timing_loop
LOOP_DELAY_MUTANT_SED_gain-octave  := s/OCTAVE_4 = 16'd49152;/OCTAVE_4 = 16'd49153;/
LOOP_DELAY_MUTANT_FAIL_gain-octave := ^FAIL k[pi]_(acq|trk) in force at edge [0-9]+: got [0-9]+, expected [0-9]+$$

LOOP_DELAY_MUTANT_FILE_gain-refresh := loop_regs
LOOP_DELAY_MUTANT_SED_gain-refresh  := s/refresh <= config_write || octave_load;/refresh <= config_write;/
LOOP_DELAY_MUTANT_FAIL_gain-refresh := ^FAIL k[pi]_(acq|trk) in force at edge [0-9]+: got [0-9]+, expected [0-9]+$$

# Sign-off's mutant that inverts the refresh survives the top-level runs, which never write a gain while
# the loop runs: the gains then follow the registers on every edge but the one after a write.
LOOP_DELAY_MUTANT_FILE_gain-refresh-inverted := loop_regs
LOOP_DELAY_MUTANT_SED_gain-refresh-inverted  := s/end else if (refresh) begin/end else if (!refresh) begin/
LOOP_DELAY_MUTANT_FAIL_gain-refresh-inverted := ^FAIL k[pi]_(acq|trk) in force at edge [0-9]+: got [0-9]+, expected [0-9]+$$

LOOP_DELAY_MUTANT_FILE_frame-len-reset := loop_regs
LOOP_DELAY_MUTANT_SED_frame-len-reset  := s/FRAME_LEN_RESET = 11'd1488;/FRAME_LEN_RESET = 11'd1487;/
LOOP_DELAY_MUTANT_FAIL_frame-len-reset := ^FAIL register 0x0d at edge 0: got 1487, expected 1488$$

LOOP_DELAY_MUTANT_FILE_sync-runs-width := loop_regs
LOOP_DELAY_MUTANT_SED_sync-runs-width  := s/sync_runs *<= reg_wdata\[1:0\];/sync_runs <= {1'b0, reg_wdata[0]};/
LOOP_DELAY_MUTANT_FAIL_sync-runs-width := ^FAIL register 0x0e at edge 0: got 1, expected 3$$

.PHONY: unit-loop-delay-mutants
.PRECIOUS: $(LOOP_DELAY_MUTANT_BUILD)/%/Vloop_delay_tb

unit-loop-delay-mutants: $(addprefix unit-loop-delay-mutant-,$(LOOP_DELAY_MUTANTS))

unit-loop-delay-mutant-%: $(LOOP_DELAY_MUTANT_BUILD)/%/Vloop_delay_tb
	@if $< > $(<D)/run.log 2>&1; then \
	    tail -5 $(<D)/run.log; echo "the loop delay bench passed mutant $*"; exit 1; \
	fi
	@grep -m 1 '^FAIL' $(<D)/run.log | grep -E '$(LOOP_DELAY_MUTANT_FAIL_$*)' || \
	    { tail -20 $(<D)/run.log; echo "the loop delay bench failed mutant $*, but not on its own check"; exit 1; }
	@echo "the loop delay bench rejects mutant $*, as it must"

$(LOOP_DELAY_MUTANT_BUILD)/%/Vloop_delay_tb: $(LOOP_DELAY_SOURCES)
	@mkdir -p $(@D)
	sed -e "$(LOOP_DELAY_MUTANT_SED_$*)" rtl/$(LOOP_DELAY_MUTANT_FILE_$*).sv > $(@D)/$(LOOP_DELAY_MUTANT_FILE_$*).sv
	@[ "$$(diff rtl/$(LOOP_DELAY_MUTANT_FILE_$*).sv $(@D)/$(LOOP_DELAY_MUTANT_FILE_$*).sv | grep -c '^>')" = \
	   "$(or $(LOOP_DELAY_MUTANT_LINES_$*),1)" ] || { echo "mutant $*: no line to change as planned"; exit 1; }
	$(LOOP_VERILATOR) $(LOOP_FLAGS) --top-module loop_delay_tb -Mdir $(@D) -o Vloop_delay_tb \
	    $(subst rtl/$(LOOP_DELAY_MUTANT_FILE_$*).sv,$(@D)/$(LOOP_DELAY_MUTANT_FILE_$*).sv,$(LOOP_DELAY_SOURCES)) \
	    > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }
