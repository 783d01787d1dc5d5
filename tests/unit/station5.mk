# Unit testbench of the station 5 registers

STATION5_BUILD     := build/unit/station5
STATION5_VERILATOR ?= verilator
STATION5_FLAGS     := --binary --timing -Wno-fatal -j 4 -DFUNCTIONAL --x-assign unique --x-initial unique
STATION5_RUN       := +verilator+rand+reset+2 +verilator+seed+7
STATION5_BENCH     := tests/unit/fifo_regs_tb.sv

.PHONY: unit-station5 unit-station5-fault

unit-station5: $(STATION5_BUILD)/good/Vfifo_regs_tb
	$< $(STATION5_RUN)

$(STATION5_BUILD)/good/Vfifo_regs_tb: rtl/fifo_regs.sv $(STATION5_BENCH)
	@mkdir -p $(@D)
	$(STATION5_VERILATOR) $(STATION5_FLAGS) --top-module fifo_regs_tb -Mdir $(@D) -o Vfifo_regs_tb $^

# Two faulty register files, each of which the bench must reject: a new peak that wins over a ring write
# at the same edge, and a read that shows the peak after the edge instead of before it.
$(STATION5_BUILD)/write_fault/fifo_regs.sv: rtl/fifo_regs.sv
	@mkdir -p $(@D)
	sed 's/else if (reg_we && reg_addr == ADDR_PEAK_FILL) begin/else if (reg_we \&\& reg_addr == ADDR_PEAK_FILL \&\& level <= peak_fill) begin/' \
	    $< > $@
	@! cmp -s $< $@ || { echo "no peak fill write to mutate"; rm -f $@; exit 1; }

$(STATION5_BUILD)/read_fault/fifo_regs.sv: rtl/fifo_regs.sv
	@mkdir -p $(@D)
	sed 's/reg_rdata = {5'"'"'d0, peak_fill};/reg_rdata = {5'"'"'d0, level > peak_fill ? level : peak_fill};/' $< > $@
	@! cmp -s $< $@ || { echo "no peak fill read to mutate"; rm -f $@; exit 1; }

$(STATION5_BUILD)/%_fault/Vfifo_regs_tb: $(STATION5_BUILD)/%_fault/fifo_regs.sv $(STATION5_BENCH)
	$(STATION5_VERILATOR) $(STATION5_FLAGS) --top-module fifo_regs_tb -Mdir $(@D) -o Vfifo_regs_tb $^ \
	    > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# $(call station5_reject,fault,FAIL line,what the fault does)
define station5_reject
	@if $(STATION5_BUILD)/$(1)/Vfifo_regs_tb $(STATION5_RUN) > $(STATION5_BUILD)/$(1)/run.log 2>&1; then \
	    cat $(STATION5_BUILD)/$(1)/run.log; echo "the station 5 bench passed $(3)"; exit 1; \
	fi
	@grep -m 2 -E '$(2)' $(STATION5_BUILD)/$(1)/run.log || \
	    { tail -20 $(STATION5_BUILD)/$(1)/run.log; echo "the station 5 bench failed, but not on $(3)"; exit 1; }
endef

unit-station5-fault: $(STATION5_BUILD)/write_fault/Vfifo_regs_tb $(STATION5_BUILD)/read_fault/Vfifo_regs_tb
	$(call station5_reject,write_fault,^FAIL .*write of .* at the same edge,a new peak winning over a write)
	$(call station5_reject,read_fault,^FAIL .*read at the edge of level,a read that shows the peak after the edge)
	@echo "the station 5 bench rejects both faulty register files, as it must"
