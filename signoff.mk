include tools/own_checks.mk

OWN_DIR = build/own
FINAL_DIR ?= $(LAYOUT_DIR)
FINAL_DEF = $(FINAL_DIR)/6_final.def
FINAL_NETLIST = $(FINAL_DIR)/6_final.v
CELL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
CLOCK_GATE_MODEL = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
CELL_LEFS = $(SC_LEFS) $(MACRO_LEFS)

.PHONY: own-checks own-checks-cases scan-shift scan-shift-case x-after-reset x-after-reset-case \
	chains chains-case vt-mix vt-mix-case layout-figures layout-figures-case macro-power macro-power-case \
	own-models own-chain-table

own-checks: scan-shift x-after-reset chains vt-mix layout-figures macro-power
	@echo "own checks: every check passed"

own-checks-cases: scan-shift-case x-after-reset-case chains-case vt-mix-case layout-figures-case macro-power-case
	@echo "own checks: every case failed as it should"

# The checks read the final layout as it stands. None names a layout file as
# a prerequisite, because make would then rebuild the layout stages.
require = for file in $(1); do test -f $$file || { echo "FAIL $@: $$file is missing"; exit 1; }; done

# models of the netlist's LVT and SLVT cells
own-models:
	@$(call require,$(FINAL_NETLIST))
	mkdir -p $(OWN_DIR)
	$(PYTHON) scripts/vt_aliases.py $(FINAL_NETLIST) $(OWN_DIR)/vt_aliases.v --models $(CELL_MODELS)

GATE_MODELS = -v $(OWN_DIR)/vt_aliases.v tb/macros/fme_macro_fault_pkg.sv $(MACRO_MODELS)

# scan shift through every chain of the final netlist
own-chain-table:
	@$(call require,$(FINAL_DEF))
	mkdir -p $(OWN_DIR)/scan
	$(PYTHON) scripts/scan_chains.py table $(FINAL_DEF) --lef $(CELL_LEFS) --table $(OWN_DIR)/scan/chains.txt

scan-shift: BENCH_TOP = fme_scan_tb
scan-shift: own-models own-chain-table
	$(SIMULATE_NETLIST) $(GATE_MODELS) $(FINAL_NETLIST) tb/scan/fme_scan_tb.sv +chains=$(OWN_DIR)/scan/chains.txt \
		> $(OWN_DIR)/scan/shift.log 2>&1 || (grep -E 'chain|SCAN' $(OWN_DIR)/scan/shift.log | tail -20; exit 1)
	tail -1 $(OWN_DIR)/scan/shift.log

scan-shift-case: BENCH_TOP = fme_scan_tb
scan-shift-case: own-models own-chain-table
	$(PYTHON) scripts/rewire.py $(FINAL_NETLIST) tests/cases/scan_broken_chain.txt $(OWN_DIR)/scan/broken.v
	$(SIMULATE_NETLIST) $(GATE_MODELS) $(OWN_DIR)/scan/broken.v tb/scan/fme_scan_tb.sv +chains=$(OWN_DIR)/scan/chains.txt \
		> $(OWN_DIR)/scan/case.log 2>&1; test $$? -ne 0
	grep -E 'chain [0-9]+: expected|SCAN FAIL' $(OWN_DIR)/scan/case.log
	grep -q 'SCAN FAIL: 1 of' $(OWN_DIR)/scan/case.log

# no unknown control output once each reset has acted, on the final netlist
x-after-reset: BENCH_TOP = fme_reset_tb
x-after-reset: own-models
	mkdir -p $(OWN_DIR)/reset
	$(SIMULATE_NETLIST) $(GATE_MODELS) $(FINAL_NETLIST) tb/scan/fme_reset_tb.sv > $(OWN_DIR)/reset/netlist.log 2>&1 \
		|| (grep -E 'unknown|RESET' $(OWN_DIR)/reset/netlist.log | tail -20; exit 1)
	tail -2 $(OWN_DIR)/reset/netlist.log

# The case runs on the RTL, with a copy of the register port whose pending
# request flop loses its reset. The copy is patched from the current file,
# and a patch that no longer applies fails the case.
x-after-reset-case: BENCH_TOP = fme_reset_tb
x-after-reset-case:
	rm -rf $(OWN_DIR)/reset/case && mkdir -p $(OWN_DIR)/reset/case/rtl
	cp rtl/fme_reg_port.sv $(OWN_DIR)/reset/case/rtl/
	patch -d $(OWN_DIR)/reset/case -p1 --no-backup-if-mismatch < tests/cases/reg_port_pending_unreset.patch
	$(SIMULATE) -v $(CLOCK_GATE_MODEL) $(filter-out rtl/fme_reg_port.sv,$(RTL_FILES)) $(OWN_DIR)/reset/case/rtl/fme_reg_port.sv \
		tb/macros/fme_macro_fault_pkg.sv $(MACRO_MODELS) tb/scan/fme_reset_tb.sv > $(OWN_DIR)/reset/case.log 2>&1; test $$? -ne 0
	grep -E 'unknown|RESET' $(OWN_DIR)/reset/case.log | tail -3
	grep -q 'RESET FAIL' $(OWN_DIR)/reset/case.log

# chains of the final layout
chains:
	@$(call require,$(FINAL_DEF))
	$(PYTHON) scripts/scan_chains.py check $(FINAL_DEF) --lef $(CELL_LEFS) --listing $(SCAN_LISTING) $(SCAN_SPARES)

chains-case:
	mkdir -p $(OWN_DIR)
	$(PYTHON) scripts/scan_chains.py check tests/cases/chains_bad.def --lef $(CELL_LEFS) --chains 3 \
		--listing tests/cases/chains_bad.rst > $(OWN_DIR)/chains_case.log; test $$? -eq 1
	cat $(OWN_DIR)/chains_case.log
	for item in balance lockups synchronizers once excluded document; do \
		grep -q "^FAIL $$item:" $(OWN_DIR)/chains_case.log || { echo "the case passed $$item"; exit 1; }; \
	done
	$(PYTHON) scripts/scan_chains.py check tests/cases/chains_bad.def --lef $(CELL_LEFS) --chains 3 \
		--listing tests/cases/chains_bad.rst --spares u_intake. > $(OWN_DIR)/chains_spares_case.log; test $$? -eq 1
	grep "^FAIL once:" $(OWN_DIR)/chains_spares_case.log
	grep -q "^FAIL once: .* spares in a chain" $(OWN_DIR)/chains_spares_case.log

# threshold voltages
vt-mix:
	@$(call require,$(FINAL_NETLIST))
	$(PYTHON) scripts/vt_mix.py $(FINAL_NETLIST)

vt-mix-case:
	mkdir -p $(OWN_DIR)
	$(PYTHON) scripts/vt_mix.py tests/cases/vt_mix_bad.txt > $(OWN_DIR)/vt_mix_case.log; test $$? -eq 1
	cat $(OWN_DIR)/vt_mix_case.log

# area and clock figures of the final database
layout-figures:
	@$(call require,$(FINAL_DIR)/6_final.odb $(FINAL_DIR)/6_final.spef)
	mkdir -p $(OWN_DIR)
	FIGURES_DB=$(FINAL_DIR)/6_final.odb FIGURES_SPEF=$(FINAL_DIR)/6_final.spef FIGURES_OUT=$(OWN_DIR)/layout.figures \
		$(LAYOUT) -log $(OWN_DIR)/layout_figures.log scripts/layout_figures.tcl
	$(PYTHON) scripts/layout_figures.py $(OWN_DIR)/layout.figures

layout-figures-case:
	mkdir -p $(OWN_DIR)
	$(PYTHON) scripts/layout_figures.py tests/cases/layout_figures_bad.txt > $(OWN_DIR)/layout_case.log; test $$? -eq 1
	cat $(OWN_DIR)/layout_case.log
	grep -q '^FAIL utilization:' $(OWN_DIR)/layout_case.log
	grep -q '^FAIL clock figures:' $(OWN_DIR)/layout_case.log

# Macro power from a whole sign-off run, against the specification's figures
# at the access rates of the bench's power window on the RTL.
POWER_REPORT = build/signoff/$(SIGNOFF_NAME)/power/instances.tsv
POWER_BENCH = -v $(CLOCK_GATE_MODEL) $(RTL_FILES) $(BENCH_FILES) $(MACRO_MODELS) +test=workload

$(OWN_DIR)/power/window.saif: $(RTL_FILES) $(BENCH_FILES) scripts/macro_power.py
	mkdir -p $(@D)
	$(SIMULATE) $(POWER_BENCH) > $(OWN_DIR)/power/workload.log 2>&1 || (tail -20 $(OWN_DIR)/power/workload.log; exit 1)
	window=$$($(PYTHON) scripts/macro_power.py window --log $(OWN_DIR)/power/workload.log) && \
	$(call SIMULATE_ACTIVITY,$@,$${window% *},$${window#* }) $(POWER_BENCH) > $(OWN_DIR)/power/window.log 2>&1; \
	test -s $@ || (tail -20 $(OWN_DIR)/power/window.log; exit 1)

macro-power: $(OWN_DIR)/power/window.saif
	$(PYTHON) scripts/macro_power.py check --power $(POWER_REPORT) --activity $<

macro-power-case:
	mkdir -p $(OWN_DIR)/power
	$(PYTHON) scripts/macro_power.py check --power tests/cases/macro_power_bad.tsv --activity tests/cases/macro_power_bad.saif \
		> $(OWN_DIR)/power/case.log; test $$? -eq 1
	cat $(OWN_DIR)/power/case.log
	grep -q ' over$$' $(OWN_DIR)/power/case.log

# the whole sign-off of the current release: the layouts from a clean
# checkout to GDS, 1.0 and the ECO on it, the command, then the scripts of the
# project's own on the final layout
.PHONY: signoff

SIGNOFF_ARGS ?=

signoff: $(RELEASE_TARGET)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS)
	$(MAKE) own-checks DESIGN_JSON=$(CURRENT_DESIGN_JSON)
