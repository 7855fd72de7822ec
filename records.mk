# run records on the final layout: scan chains, memory BIST and BIST power
RECORDS_DIR = build/records
RECORD_OWN = $(RECORDS_DIR)/own

.PHONY: records chains-record bist-record bist-bench-runs bist-netlist bist-netlist-case bist-power bist-power-case \
	record-source

records: chains-record bist-record bist-power zeroing-power

chains-record bist-record bist-bench-runs bist-netlist bist-netlist-case bist-power: OWN_DIR = $(RECORD_OWN)

# the commit and the layout files that a record rests on
record-source:
	@echo "commit $$(git rev-parse --short HEAD)$$(git status --porcelain --untracked-files=no | grep -q . && echo ', with uncommitted changes')"
	@echo "layout $(FINAL_DIR)"
	@cd $(FINAL_DIR) && for file in 6_final.v 6_final.def 6_final.spef 6_final.odb; do \
		test -f $$file || { echo "FAIL record: $(FINAL_DIR)/$$file is missing"; exit 1; }; \
		echo "  $$file $$(date -r $$file '+%F %H:%M') sha256 $$(sha256sum $$file | cut -c1-16)"; \
	done

# scan shift through every chain, and the chain checks
chains-record: record-source scan-shift chains
	@awk '{ flops[NR] = $$2; cycles[NR] = $$3 } END { \
		lo = hi = flops[1]; clo = chi = cycles[1]; \
		for (i = 1; i <= NR; i++) { if (flops[i] < lo) lo = flops[i]; if (flops[i] > hi) hi = flops[i]; \
			if (cycles[i] < clo) clo = cycles[i]; if (cycles[i] > chi) chi = cycles[i] } \
		printf "chain table: %d chains, %d to %d flops, %d to %d shift cycles\n", NR, lo, hi, clo, chi }' \
		$(RECORD_OWN)/scan/chains.txt
	@echo "last lines of the shift log:"
	@tail -4 $(RECORD_OWN)/scan/shift.log

# memory BIST through the TAP on the final netlist
BIST_DIR = $(RECORDS_DIR)/bist
BIST_BENCH_FILES = rtl/fme_pkg.sv $(filter-out tb/macros/fme_macro_fault_pkg.sv,$(BENCH_FILES)) tb/scan/fme_bist_probe.sv
BIST_NETLIST_FILES = rtl/fme_pkg.sv model/fme_ref_pkg.sv tb/fme_tb_pkg.sv tb/fme_tb_tap.sv tb/scan/fme_bist_probe.sv \
	tb/scan/fme_bist_netlist_tb.sv

# the functional bench's two BIST tests, as the gate-level runs of sign-off make them
bist-bench-runs: own-models
	@$(call require,$(FINAL_NETLIST))
	mkdir -p $(BIST_DIR)
	for test in bist bist_fault; do \
		$(SIMULATE_NETLIST) $(GATE_MODELS) $(FINAL_NETLIST) $(BIST_BENCH_FILES) +test=$$test > $(BIST_DIR)/$$test.log 2>&1; \
		grep -E '^(ERROR|FIGURE mbist|BENCH)' $(BIST_DIR)/$$test.log | sed "s/^/$$test: /"; \
	done
	for test in bist bist_fault; do grep -q '^BENCH PASS' $(BIST_DIR)/$$test.log || exit 1; done

# a clean run, a stuck bit in a macro of each session, and a clean run again
bist-netlist: BENCH_TOP = fme_bist_netlist_tb
bist-netlist: own-models
	@$(call require,$(FINAL_NETLIST))
	mkdir -p $(BIST_DIR)
	$(SIMULATE_NETLIST) $(GATE_MODELS) $(FINAL_NETLIST) $(BIST_NETLIST_FILES) > $(BIST_DIR)/netlist.log 2>&1; \
		grep -E '^(ERROR|run |BIST PASS|BIST FAIL)' $(BIST_DIR)/netlist.log
	$(PYTHON) scripts/bist_power.py windows --log $(BIST_DIR)/netlist.log
	grep -q '^BIST PASS' $(BIST_DIR)/netlist.log

# The collar of macro 15 loses its fail flag, so the stuck bit in that macro
# must go unreported.
bist-netlist-case: BENCH_TOP = fme_bist_netlist_tb
bist-netlist-case: own-models
	@$(call require,$(FINAL_NETLIST))
	mkdir -p $(BIST_DIR)
	$(PYTHON) scripts/rewire.py $(FINAL_NETLIST) tests/cases/bist_blind_collar.txt $(BIST_DIR)/blind.v
	$(SIMULATE_NETLIST) $(GATE_MODELS) $(BIST_DIR)/blind.v $(BIST_NETLIST_FILES) > $(BIST_DIR)/case.log 2>&1; \
		grep -E '^(ERROR|BIST PASS|BIST FAIL)' $(BIST_DIR)/case.log
	grep -q '^BIST FAIL' $(BIST_DIR)/case.log
	grep -q 'stuck bit in macro 15 not found' $(BIST_DIR)/case.log

bist-record: record-source bist-bench-runs bist-netlist

# Power of each BIST session and of the peak workload on the final layout,
# from the activity of a gate-level run over each window. The kit's models
# are read as library cells, whose pins the simulator does not trace, so the
# activity runs read copies of them made as ordinary modules.
POWER_DIR = $(RECORDS_DIR)/power
TRACED_CELLS = $(addprefix $(RECORDS_DIR)/cells/,$(notdir $(CELL_MODELS)))
TYPICAL_LIB_FILES = $(call corner_libs,TT) $(MACRO_LIB_FILES)
TRACED_MODELS = $(OWN_DIR)/vt_aliases.v $(TRACED_CELLS)
ACTIVITY_MODELS = tb/macros/fme_macro_fault_pkg.sv $(MACRO_MODELS)
WORKLOAD_FILES = rtl/fme_pkg.sv $(filter-out tb/macros/fme_macro_fault_pkg.sv,$(BENCH_FILES)) tb/scan/fme_bist_probe.sv
SESSION_FILES = $(BIST_NETLIST_FILES)

$(TRACED_CELLS) &: $(CELL_MODELS) scripts/bist_power.py
	$(PYTHON) scripts/bist_power.py cells $(CELL_MODELS) --out $(RECORDS_DIR)/cells

# the same runs with the library cells give the windows in seconds
FUNCTIONAL_TOP := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')

$(POWER_DIR)/windows.log: BENCH_TOP = fme_bist_netlist_tb
$(POWER_DIR)/windows.log: own-models
	@$(call require,$(FINAL_NETLIST))
	mkdir -p $(POWER_DIR)
	$(SIMULATE_NETLIST) $(GATE_MODELS) $(FINAL_NETLIST) $(BIST_NETLIST_FILES) > $@ 2>&1; \
		grep -q '^BIST PASS' $@ || (grep -E '^(ERROR|run |BIST)' $@; exit 1)

$(POWER_DIR)/workload.log: BENCH_TOP = $(FUNCTIONAL_TOP)
$(POWER_DIR)/workload.log: own-models
	@$(call require,$(FINAL_NETLIST))
	mkdir -p $(POWER_DIR)
	$(SIMULATE_NETLIST) $(GATE_MODELS) $(FINAL_NETLIST) $(WORKLOAD_FILES) +test=workload > $@ 2>&1 || (tail -20 $@; exit 1)

# The simulator stops at the window's end, so these runs end in a time-out
# by design. Only a written activity file counts.
$(POWER_DIR)/session%.saif: BENCH_TOP = fme_bist_netlist_tb
$(POWER_DIR)/session%.saif: $(POWER_DIR)/windows.log $(TRACED_CELLS)
	window=$$($(PYTHON) scripts/bist_power.py windows --log $< --session $*) && \
	$(call SIMULATE_ACTIVITY,$@,$${window% *},$${window#* }) -nospecify $(ACTIVITY_MODELS) $(FINAL_NETLIST) $(SESSION_FILES) \
		$(TRACED_MODELS) > $(POWER_DIR)/session$*_activity.log 2>&1; \
	test -s $@ || (tail -20 $(POWER_DIR)/session$*_activity.log; exit 1)

$(POWER_DIR)/workload.saif: BENCH_TOP = $(FUNCTIONAL_TOP)
$(POWER_DIR)/workload.saif: $(POWER_DIR)/workload.log $(TRACED_CELLS)
	window=$$($(PYTHON) scripts/macro_power.py window --log $<) && \
	$(call SIMULATE_ACTIVITY,$@,$${window% *},$${window#* }) -nospecify $(ACTIVITY_MODELS) $(FINAL_NETLIST) $(WORKLOAD_FILES) \
		$(TRACED_MODELS) +test=workload > $(POWER_DIR)/workload_activity.log 2>&1; \
	test -s $@ || (tail -20 $(POWER_DIR)/workload_activity.log; exit 1)

$(POWER_DIR)/%.power: $(POWER_DIR)/%.saif scripts/bist_power.tcl
	POWER_LIBS="$(TYPICAL_LIB_FILES)" POWER_DB=$(FINAL_DIR)/6_final.odb POWER_SDC=constraints/func.sdc \
	POWER_SPEF=$(FINAL_DIR)/6_final.spef POWER_SCOPE=$(if $(filter workload,$*),$(FUNCTIONAL_TOP),fme_bist_netlist_tb)/dut \
	POWER_SAIF=$< POWER_OUT=$@ $(LAYOUT) -log $(POWER_DIR)/$*_power.log scripts/bist_power.tcl > /dev/null \
		|| (tail -20 $(POWER_DIR)/$*_power.log; exit 1)

SESSIONS = 1 2 3 4 5
bist-power: record-source $(foreach n,$(SESSIONS),$(POWER_DIR)/session$(n).power) $(POWER_DIR)/workload.power
	@grep -E '^FIGURE peak_' $(POWER_DIR)/workload.log
	$(PYTHON) scripts/bist_power.py windows --log $(POWER_DIR)/windows.log | grep -v '^    '
	$(PYTHON) scripts/bist_power.py check --session $(foreach n,$(SESSIONS),$(POWER_DIR)/session$(n).power) \
		--workload $(POWER_DIR)/workload.power \
		--activity $(foreach n,$(SESSIONS),$(POWER_DIR)/session$(n).saif) $(POWER_DIR)/workload.saif

# made-up reports in which session 2 draws more than the workload and the
# activity of session 3 covers too few pins
bist-power-case:
	mkdir -p $(POWER_DIR)
	$(PYTHON) scripts/bist_power.py check --session $(foreach n,$(SESSIONS),tests/cases/bist_power_session$(n).txt) \
		--workload tests/cases/bist_power_workload.txt > $(POWER_DIR)/case.log; test $$? -eq 1
	cat $(POWER_DIR)/case.log
	grep -q '^FAIL session 2: ' $(POWER_DIR)/case.log
	grep -q '^FAIL session 3: activity of' $(POWER_DIR)/case.log
	grep -q '^PASS session 1: ' $(POWER_DIR)/case.log

.SECONDARY: $(foreach n,$(SESSIONS),$(POWER_DIR)/session$(n).saif) $(POWER_DIR)/workload.saif

# Power of the zeroing after a core reset, from the release of rst_n to the
# rise of evt_ready, against the same workload figure as the BIST sessions.
# The bench resets the core twice and the second reset is measured, because
# every node is known by then.
.PHONY: zeroing-power zeroing-power-case

ZEROING_DIR = $(RECORDS_DIR)/zeroing
ZEROING_FILES = tests/zeroing/fme_zeroing_probe.sv tests/zeroing/fme_zeroing_tb.sv
ZEROING_RESET = 2

zeroing-power: OWN_DIR = $(RECORD_OWN)

$(ZEROING_DIR)/windows.log: BENCH_TOP = fme_zeroing_tb
$(ZEROING_DIR)/windows.log: own-models
	@$(call require,$(FINAL_NETLIST))
	mkdir -p $(ZEROING_DIR)
	$(SIMULATE_NETLIST) $(GATE_MODELS) $(FINAL_NETLIST) $(ZEROING_FILES) > $@ 2>&1; \
		grep -q '^ZEROING PASS' $@ || (grep -E '^(ERROR|ZEROING [a-zA-Z])' $@; exit 1)

# An old activity file is removed first, so that a window that cannot be read
# stops the target rather than leaving the last run's file in place.
$(ZEROING_DIR)/zeroing.saif: BENCH_TOP = fme_zeroing_tb
$(ZEROING_DIR)/zeroing.saif: $(ZEROING_DIR)/windows.log $(TRACED_CELLS)
	rm -f $@
	window=$$($(PYTHON) scripts/bist_power.py zeroing --log $< --reset $(ZEROING_RESET)) || exit 1; \
	$(call SIMULATE_ACTIVITY,$@,$${window% *},$${window#* }) -nospecify $(ACTIVITY_MODELS) $(FINAL_NETLIST) $(ZEROING_FILES) \
		$(TRACED_MODELS) > $(ZEROING_DIR)/zeroing_activity.log 2>&1; \
	test -s $@ || (tail -20 $(ZEROING_DIR)/zeroing_activity.log; exit 1)

$(ZEROING_DIR)/zeroing.power: $(ZEROING_DIR)/zeroing.saif scripts/bist_power.tcl
	POWER_LIBS="$(TYPICAL_LIB_FILES)" POWER_DB=$(FINAL_DIR)/6_final.odb POWER_SDC=constraints/func.sdc \
	POWER_SPEF=$(FINAL_DIR)/6_final.spef POWER_SCOPE=fme_zeroing_tb/dut \
	POWER_SAIF=$< POWER_OUT=$@ $(LAYOUT) -log $(ZEROING_DIR)/zeroing_power.log scripts/bist_power.tcl > /dev/null \
		|| (tail -20 $(ZEROING_DIR)/zeroing_power.log; exit 1)

zeroing-power: record-source $(ZEROING_DIR)/zeroing.power $(POWER_DIR)/workload.power
	@grep -E '^FIGURE peak_' $(POWER_DIR)/workload.log
	$(PYTHON) scripts/bist_power.py zeroing --log $(ZEROING_DIR)/windows.log
	$(PYTHON) scripts/bist_power.py zeroing-check --zeroing $(ZEROING_DIR)/zeroing.power --workload $(POWER_DIR)/workload.power \
		--activity $(ZEROING_DIR)/zeroing.saif $(POWER_DIR)/workload.saif

# a reset whose ready never rises, a log without the bench's window lines, and
# a made-up zeroing report that draws more than the workload
zeroing-power-case:
	mkdir -p $(ZEROING_DIR)
	$(PYTHON) scripts/bist_power.py zeroing --log tests/cases/zeroing_open.log --reset 2 > $(ZEROING_DIR)/case_open.log 2>&1; \
		test $$? -eq 1
	cat $(ZEROING_DIR)/case_open.log
	grep -q '^FAIL zeroing: reset 2 ' $(ZEROING_DIR)/case_open.log
	$(PYTHON) scripts/bist_power.py zeroing --log tests/cases/zeroing_unmarked.log > $(ZEROING_DIR)/case_unmarked.log 2>&1; \
		test $$? -eq 1
	cat $(ZEROING_DIR)/case_unmarked.log
	grep -q '^FAIL zeroing: .* no zeroing window' $(ZEROING_DIR)/case_unmarked.log
	$(PYTHON) scripts/bist_power.py zeroing-check --zeroing tests/cases/bist_power_session2.txt \
		--workload tests/cases/bist_power_workload.txt > $(ZEROING_DIR)/case_power.log; test $$? -eq 1
	cat $(ZEROING_DIR)/case_power.log
	grep -q '^FAIL zeroing: ' $(ZEROING_DIR)/case_power.log
