# Protocol models, run outside CI with "make model" (apt package rumur)

MODEL_DIR   ?= model
MODEL_BUILD ?= build/model
MODEL_LIMIT ?= 300
RUMUR       ?= rumur
MODEL_CC    ?= cc

.PHONY: model model-clean
.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin

# Model runs: name, source, sed edits of its constants, expected message
# (empty when the run must find no error).
MODEL_RUNS := \
  station \
  replay \
  replay_long_pass \
  replay_two_replays \
  station_second_packet \
  station_take_with_ack_high \
  station_any_clock_ratio \
  station_short_unit_reset \
  station_match_write_flag_only \
  replay_start_ignores_queue \
  replay_pass1_watches_oldest

station_source := station.m
station_edits  :=
station_expect :=

replay_source := replay.m
replay_edits  :=
replay_expect :=

replay_long_pass_source := replay.m
replay_long_pass_edits  := PASS_WORDS:4:10 D_MAX:6:12
replay_long_pass_expect :=

replay_two_replays_source := replay.m
replay_two_replays_edits  := D_MAX:6:12
replay_two_replays_expect :=

station_second_packet_source := station.m
station_second_packet_edits  := SECOND_PACKET:false:true
station_second_packet_expect := done for a write that was not performed

station_take_with_ack_high_source := station.m
station_take_with_ack_high_edits  := TAKE_WITH_ACK_HIGH:false:true
station_take_with_ack_high_expect := done for a packet that was not performed

station_any_clock_ratio_source := station.m
station_any_clock_ratio_edits  := ANY_CLOCK_RATIO:false:true
station_any_clock_ratio_expect := done for a packet that was not performed

station_short_unit_reset_source := station.m
station_short_unit_reset_edits  := SHORT_UNIT_RESET:false:true
station_short_unit_reset_expect := transaction applied after in reset

station_match_write_flag_only_source := station.m
station_match_write_flag_only_edits  := SECOND_PACKET:false:true MATCH_WRITE_FLAG_ONLY:false:true
station_match_write_flag_only_expect := done reply for another header

replay_start_ignores_queue_source := replay.m
replay_start_ignores_queue_edits  := START_IGNORES_QUEUE:false:true
replay_start_ignores_queue_expect := defect word read without hold

replay_pass1_watches_oldest_source := replay.m
replay_pass1_watches_oldest_edits  := PASS1_WATCHES_OLDEST:false:true
replay_pass1_watches_oldest_expect := defect word read without hold

model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .result,$(MODEL_RUNS)))
	@cat $^

# Each edit NAME:OLD:NEW must change exactly one constant line.
$(MODEL_BUILD)/%.m: $(MODEL_DIR)/station.m $(MODEL_DIR)/replay.m
	@mkdir -p $(MODEL_BUILD)
	@cp $(MODEL_DIR)/$($*_source) $@.tmp
	@for edit in $($*_edits); do \
	  name=$${edit%%:*}; rest=$${edit#*:}; old=$${rest%%:*}; new=$${rest#*:}; \
	  grep -q "^  $$name : $$old;" $@.tmp || { echo "model $*: no constant $$name = $$old"; exit 1; }; \
	  sed -i "s/^  $$name : $$old;/  $$name : $$new;/" $@.tmp; \
	done
	@mv $@.tmp $@

# Counterexample runs use one thread, so that the trace is the shortest.
# Steady tracking in the replay model maps a state onto itself, which the
# default deadlock check reports, so that model checks progress by its
# liveness property alone.
# On a new machine the model checker comes from its Debian package.
$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	@command -v $(RUMUR) >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	$(RUMUR) --quiet --threads $(if $($*_expect),1,4) \
	  $(if $(filter replay.m,$($*_source)),--deadlock-detection stuck) \
	  --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD)/%.result: $(MODEL_BUILD)/%.bin
	@start=$$(date +%s%N); \
	timeout $(MODEL_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	states=$$(awk '/^[[:space:]]*[0-9]+ states, /{n = $$1} END {print n}' $(MODEL_BUILD)/$*.log); \
	expect='$($*_expect)'; \
	if [ $$status -eq 124 ]; then \
	  verdict="FAIL time limit of $(MODEL_LIMIT) s"; \
	elif [ -z "$$states" ]; then \
	  verdict="FAIL no state count in the log"; \
	elif [ -z "$$expect" ]; then \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$*.log; then verdict=PASS; \
	  else verdict="FAIL $$(grep -m1 -E 'failed|violated|error' $(MODEL_BUILD)/$*.log)"; fi; \
	else \
	  if [ $$status -ne 0 ] && grep -q "$$expect" $(MODEL_BUILD)/$*.log; then verdict="PASS counterexample: $$expect"; \
	  else verdict="FAIL expected counterexample not found: $$expect"; fi; \
	fi; \
	printf '%-28s %8s states %4d.%02d s  %s\n' $* "$$states" $$((milliseconds / 1000)) $$((milliseconds % 1000 / 10)) "$$verdict" > $@; \
	case "$$verdict" in PASS*) ;; *) cat $@; rm -f $@; exit 1;; esac

model-clean:
	rm -rf $(MODEL_BUILD)
