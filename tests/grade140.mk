# DVD 1x at the 140 MHz grade through the top-level testbench, and its runs on bad inputs

GRADE140_DIR ?= build/grade140
GRADE140_FAULT := $(GRADE140_DIR)/fault

.PHONY: grade140-slow grade140-slow-fault

grade140-slow:
	GRADE140_DIR=$(GRADE140_DIR) bash scripts/grade140_slow.sh

# Four runs, each of which must end as stated:
#   altered   one bit of expected word 100 flipped, no pending row: fail on the bit error
#   open      the same under a dvd1x_140 row: pass as open
#   stale     the true case under a dvd1x_140 row: fail, the row must go
#   missing   no case folder under a dvd1x_140 row: fail, since a row never covers a broken run
grade140-slow-fault:
	@rm -rf $(GRADE140_FAULT)
	@mkdir -p $(GRADE140_FAULT)/altered $(GRADE140_FAULT)/missing
	@cp -r tests/cases/slow_140 $(GRADE140_FAULT)/altered/
	@python3 -c 'import sys; path = sys.argv[1]; lines = open(path).read().split("\n"); \
	  lines[101] = format(int(lines[101], 16) ^ 1, "08x"); open(path, "w").write("\n".join(lines))' \
	  $(GRADE140_FAULT)/altered/slow_140/expect.hex
	@printf '# open items of the project\ndvd1x_140  DVD 1x at 7.142 ns not yet clean\n' > $(GRADE140_FAULT)/pending
	@run() { name=$$1; shift; \
	  env GRADE140_DIR=$(GRADE140_DIR) "$$@" bash scripts/grade140_slow.sh > $(GRADE140_FAULT)/$$name.log 2>&1; \
	  echo $$? > $(GRADE140_FAULT)/$$name.status; }; \
	run altered CASE_DIR=$(GRADE140_FAULT)/altered PENDING=$(GRADE140_FAULT)/none; \
	run open CASE_DIR=$(GRADE140_FAULT)/altered PENDING=$(GRADE140_FAULT)/pending; \
	run stale PENDING=$(GRADE140_FAULT)/pending; \
	run missing CASE_DIR=$(GRADE140_FAULT)/missing PENDING=$(GRADE140_FAULT)/pending; \
	failed=0; \
	check() { name=$$1; status=$$2; line=$$3; \
	  if [ "$$(cat $(GRADE140_FAULT)/$$name.status)" = $$status ] && grep -q -E "$$line" $(GRADE140_FAULT)/$$name.log; then \
	    echo "$$name: $$(grep -m 1 -E "$$line" $(GRADE140_FAULT)/$$name.log)"; \
	  else \
	    cat $(GRADE140_FAULT)/$$name.log; echo "$$name: did not end with exit status $$status and '$$line'"; failed=1; \
	  fi; }; \
	check altered 1 '^FAIL  DVD 1x at 7.142 ns does not lock with zero bit errors'; \
	check open 0 '^OPEN  the run fails under the row dvd1x_140'; \
	check stale 1 '^FAIL  the run passes while .* holds the row dvd1x_140: the row must be removed'; \
	check missing 1 '^FAIL  (bench|lock) run did not load case slow_140'; \
	[ $$failed -eq 0 ] && echo "grade140-slow rejects every bad input, as it must"
