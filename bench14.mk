# The collision counts read the core's own nets through bind, so their monitor
# is compiled here alone and never by the bench that also runs on netlists.
R14_COVER_DIR = $(R14_DIR)/cover
R14_NEW_RUNS ?= phase_end crossings

.PHONY: release14-cover bench-cover release14-bench-cases

release14-cover: $(R14_DESIGN_JSON)
	$(MAKE) bench-cover DESIGN_JSON=$(R14_DESIGN_JSON) COVER_DIR=$(R14_COVER_DIR)

# every plusargs entry of the design, one at a time, with the monitor
COVER_DIR ?= build/cover
COVER_MONITOR = $(SOURCE_ROOT)tb/fme_tb_cover.sv
bench_plusargs = $(PYTHON) -c 'import json; print("\n".join(a.replace(" ", ",") for a in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))'

bench-cover:
	mkdir -p $(COVER_DIR)
	@status=0; for args in $$($(bench_plusargs)); do \
		name=$$(echo $$args | sed 's/^+test=//; s/,+seed=/_seed/; s/[+=,]/_/g'); \
		$(SIMULATE) -nospecify -v $(CLOCK_GATE_MODEL) $(RTL_FILES) $(BENCH_FILES) $(COVER_MONITOR) $(MACRO_MODELS) \
			$$(echo $$args | tr , ' ') > $(COVER_DIR)/$$name.log 2>&1; \
		if grep -q '^BENCH PASS' $(COVER_DIR)/$$name.log && grep -q '^cover:' $(COVER_DIR)/$$name.log; then \
			grep '^cover:' $(COVER_DIR)/$$name.log | sed "s/^cover:/$$name:/"; \
		else \
			echo "FAIL bench-cover: $$args gave no BENCH PASS and cover counts, see $(COVER_DIR)/$$name.log"; \
			tail -5 $(COVER_DIR)/$$name.log; status=1; \
		fi; \
	done; exit $$status

# Each new run must pass on 1.4's RTL and fail on 1.3's.
release14-bench-cases: $(R14_DESIGN_JSON) $(R14_OLD_DESIGN_JSON)
	@mkdir -p $(R14_DIR)/bench_cases
	@for test in $(R14_NEW_RUNS); do \
		if ! $(MAKE) release14-bench TEST=$$test > $(R14_DIR)/bench_cases/$$test.log 2>&1; then \
			tail -20 $(R14_DIR)/bench_cases/$$test.log; \
			echo "FAIL release14-bench-cases: $$test fails on 1.4's RTL"; exit 1; \
		fi; \
		if $(MAKE) release14-bench-old TEST=$$test > $(R14_DIR)/bench_cases/$${test}_1_3.log 2>&1; then \
			echo "FAIL release14-bench-cases: $$test passes on 1.3's RTL"; exit 1; \
		fi; \
		if ! grep -q '^BENCH FAIL' $(R14_DIR)/bench_1_3/$$test.log; then \
			tail -20 $(R14_DIR)/bench_cases/$${test}_1_3.log; \
			echo "FAIL release14-bench-cases: $$test on 1.3's RTL ends without BENCH FAIL"; exit 1; \
		fi; \
		echo "$$test: $$(tail -1 $(R14_DIR)/bench/$$test.log) on 1.4, $$(grep '^BENCH FAIL' $(R14_DIR)/bench_1_3/$$test.log) on 1.3"; \
	done
