# Unit testbench of the servo outputs, with three faulty masks that it must reject

SERVO_LOCK_RTL       ?= rtl/servo_out.sv
SERVO_LOCK_BUILD     := build/unit/servo_lock
SERVO_LOCK_VERILATOR ?= verilator
SERVO_LOCK_FLAGS     := --binary --timing -Wno-fatal -j 4 -DFUNCTIONAL --x-assign unique --x-initial unique
SERVO_LOCK_RUN       := +verilator+rand+reset+2 +verilator+seed+11
SERVO_LOCK_BENCH     := tests/unit/servo_lock_tb.sv
SERVO_LOCK_FAULTS    := register queue_pop flag_low

.PHONY: unit-servo-lock unit-servo-lock-fault unit-servo-lock-source

unit-servo-lock: $(SERVO_LOCK_BUILD)/good/Vservo_lock_tb
	$< $(SERVO_LOCK_RUN)

# The module's path is kept in a file that changes only with the path, so that pointing the bench at
# another copy rebuilds everything made from it.
$(SERVO_LOCK_BUILD)/source: unit-servo-lock-source
	@mkdir -p $(@D)
	@echo '$(SERVO_LOCK_RTL)' | cmp -s - $@ || echo '$(SERVO_LOCK_RTL)' > $@

$(SERVO_LOCK_BUILD)/good/servo_out.sv: $(SERVO_LOCK_RTL) $(SERVO_LOCK_BUILD)/source
	@mkdir -p $(@D)
	cp $< $@

# Three faulty modules, each of which the bench must reject: the mask read from servo_defect's register
# instead of its next state, a mask that ends when the queue empties, and one that ends once the queue is
# empty and the flag reads 0.
$(SERVO_LOCK_BUILD)/register_fault/servo_out.sv: $(SERVO_LOCK_RTL) $(SERVO_LOCK_BUILD)/source
	@mkdir -p $(@D)
	sed 's/<= ring_in_defect ||/<= servo_defect ||/; s/&& !ring_in_defect &&/\&\& !servo_defect \&\&/' $< > $@
	@test $$(diff $< $@ | grep -c '^>') = 2 || { echo "no mask of servo_lock and pending to mutate"; rm -f $@; exit 1; }

$(SERVO_LOCK_BUILD)/queue_pop_fault/servo_out.sv: $(SERVO_LOCK_RTL) $(SERVO_LOCK_BUILD)/source
	@mkdir -p $(@D)
	sed 's/!(loop_restart && queue_empty)/!queue_empty/' $< > $@
	@! cmp -s $< $@ || { echo "no end of the mask to mutate"; rm -f $@; exit 1; }

$(SERVO_LOCK_BUILD)/flag_low_fault/servo_out.sv: $(SERVO_LOCK_RTL) $(SERVO_LOCK_BUILD)/source
	@mkdir -p $(@D)
	sed 's/!(loop_restart && queue_empty)/!(queue_empty \&\& !loop_lock)/' $< > $@
	@! cmp -s $< $@ || { echo "no end of the mask to mutate"; rm -f $@; exit 1; }

$(SERVO_LOCK_BUILD)/%/Vservo_lock_tb: $(SERVO_LOCK_BUILD)/%/servo_out.sv $(SERVO_LOCK_BENCH)
	$(SERVO_LOCK_VERILATOR) $(SERVO_LOCK_FLAGS) --top-module servo_lock_tb -Mdir $(@D) -o Vservo_lock_tb $^ \
	    > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# $(call servo_lock_reject,fault,FAIL line,what the fault does)
define servo_lock_reject
	@if $(SERVO_LOCK_BUILD)/$(1)_fault/Vservo_lock_tb $(SERVO_LOCK_RUN) > $(SERVO_LOCK_BUILD)/$(1)_fault/run.log 2>&1; then \
	    cat $(SERVO_LOCK_BUILD)/$(1)_fault/run.log; echo "the servo_lock bench passed $(3)"; exit 1; \
	fi
	@grep -m 2 -E '$(2)' $(SERVO_LOCK_BUILD)/$(1)_fault/run.log || \
	    { tail -20 $(SERVO_LOCK_BUILD)/$(1)_fault/run.log; echo "the servo_lock bench failed, but not on $(3)"; exit 1; }
endef

unit-servo-lock-fault: $(foreach fault,$(SERVO_LOCK_FAULTS),$(SERVO_LOCK_BUILD)/$(fault)_fault/Vservo_lock_tb)
	$(call servo_lock_reject,register,^FAIL .*servo_lock 1. expected 0 at the edge where servo_defect rises,a mask read from servo_defect's register)
	$(call servo_lock_reject,queue_pop,^FAIL .*servo_lock 1. expected 0 between the pop and the restart,a mask that ends when the queue empties)
	$(call servo_lock_reject,flag_low,^FAIL .*servo_lock 1. expected 0 after the flag read 0 with the queue empty,a mask that ends once the queue is empty and the flag reads 0)
	@echo "the servo_lock bench rejects all three faulty modules, as it must"
