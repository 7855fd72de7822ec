# The runs that hold the tests of release 1.6's faults. Each must end in BENCH FAIL on 1.4's RTL and pass on
# 1.6's. The prerequisites come from release16.mk, which is included first.
R16_NEW_RUNS ?= misses replay
R16_CASES_DIR = $(R16_DIR)/bench_cases

.PHONY: release16-bench-cases

release16-bench-cases: $(R16_DESIGN_JSON) $(R16_OLD_DESIGN_JSON)
	@mkdir -p $(R16_CASES_DIR)
	@status=0; for test in $(R16_NEW_RUNS); do \
		if $(MAKE) release16-bench-old TEST=$$test > $(R16_CASES_DIR)/$${test}_1_4.log 2>&1; then \
			old="BENCH PASS on 1.4, expected BENCH FAIL"; status=1; \
		elif grep -q '^BENCH FAIL' $(R16_DIR)/bench_1_4/$$test.log; then \
			old="$$(grep '^BENCH FAIL' $(R16_DIR)/bench_1_4/$$test.log) on 1.4"; \
		else \
			old="no BENCH FAIL on 1.4, see $(R16_CASES_DIR)/$${test}_1_4.log"; status=1; \
		fi; \
		if $(MAKE) release16-bench TEST=$$test > $(R16_CASES_DIR)/$$test.log 2>&1; then \
			new="BENCH PASS on 1.6"; \
		else \
			new="$$(grep -s '^BENCH FAIL' $(R16_DIR)/bench/$$test.log || echo 'no BENCH PASS') on 1.6, expected BENCH PASS"; \
			status=1; \
		fi; \
		echo "$$test: $$old, $$new"; \
	done; \
	if [ $$status -ne 0 ]; then echo "FAIL release16-bench-cases: see $(R16_CASES_DIR)"; fi; \
	exit $$status
