# checks that CI runs on every landing, from a clean checkout
CI_DIR = build/ci
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

# the proof covers the last netlist of the flow
EQUIV_LAYOUT_STAGES = 3_place 6_final

.PHONY: ci ci-release ci-function ci-flow ci-floorplan ci-equiv ci-early flow-check flow-check-case \
	ci-source ci-first ci-after-flow ci-flow-checks ci-flow-check-place ci-flow-check-final

# CI serves a release: 1.7, the default, or 1.6, its layout by release 1.5's
# flow to GDS, which runs as 1.5's with the release's variables
# (release17.mk, release16.mk); 1.5
# (CI_RELEASE=1.5), its own layout to GDS; or 1.4, release 1.2's flow at full
# size to GDS, the spare cells of 1.3 in its routed layout, then 1.4's
# metal-only ECO on 1.3's routed layout. The flows of 1.0 and of the ECO of
# release 1.1 are left to make gds and make eco.
CI_RELEASE ?= 1.7
CI_RELEASE_VARS = $(if $(filter 1.6,$(CI_RELEASE)),$(R16_AS_R15))$(if $(filter 1.7,$(CI_RELEASE)),$(R17_AS_R15))
ifneq ($(filter 1.5 1.6 1.7,$(CI_RELEASE)),)
CI_FIRST_RELEASE =
CI_AFTER_RELEASE = release15-spares release15-port-check ci-spare-check-case ci-spare-clock-case
CI_LAYOUT = $(R15_LAYOUT)
CI_FINAL_DIR = $(R15_LAYOUT_DIR)
else
CI_FIRST_RELEASE = release14-synth
CI_AFTER_RELEASE = ci-release14-spares release14-port-check ci-release14-layers spare-check-case
CI_LAYOUT = $(R12_LAYOUT)
CI_FINAL_DIR = $(R14_LAYOUT_DIR)
endif

ci:
	$(MAKE) ci-release RELEASE=$(CI_RELEASE) $(CI_RELEASE_VARS)
	@echo "ci: every check passed"

# Three steps. The patched source comes first, since every later step reads
# it. The function checks and the cases that read no layout then run beside
# the layout flow, and the checks of the layout after it. Each target of a
# step runs its own make on one job, so that the flow's stages keep their
# order and thread counts; only the targets of a step run side by side, and
# the output of each is printed whole when it ends.
CI_JOBS ?= 4
CI_AFTER_JOBS ?= 6
ci-release:
	$(MAKE) ci-source
	$(MAKE) -j$(CI_JOBS) --output-sync=target ci-first
	$(MAKE) -j$(CI_AFTER_JOBS) --output-sync=target ci-after-flow

ci-source: $(CURRENT_DESIGN_JSON) release14-source release16-source release17-source

ci-first: ci-function $(if $(filter 1.7,$(CI_RELEASE)),,ci-function-17) ci-flow equiv-case bench-case \
	ci-bench-cases release14-bench-cases release16-bench-cases release17-bench-cases $(CI_FIRST_RELEASE) \
	check-floorplan-case flow-check-case pin-table-case x-after-reset-case chains-case vt-mix-case \
	layout-figures-case macro-power-case mutant-proofs mutant-proofs-case

ci-after-flow: ci-early $(CI_AFTER_RELEASE) ci-flow-check-place ci-flow-check-final ci-equiv ci-floorplan \
	scan-shift scan-shift-case x-after-reset chains vt-mix

# the function checks of the current release on its patched copy
ci-function:
	mkdir -p $(CI_DIR)
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/function

# release 1.7's source, its bench and its coverage, where CI serves an
# earlier release
.PHONY: ci-function-17
ci-function-17:
	mkdir -p $(CI_DIR)
	signoff run signoff/$(DESIGN_NAME)_1_7.toml --only lock,design,bench,coverage --out $(CI_DIR)/function_1_7

# Release 1.4's layout on the thread counts of make release14, in the steps
# of make release14 less those that no later stage reads: 1.2's layout to its
# final database, then 1.2's GDS and port check beside the spare stage of
# 1.3, its finishing stage and GDS, and 1.4's ECO and finishing stage. 1.4's
# GDS, spare list and check and port check run after this, beside the checks
# of the layout.
# Release 1.5's, 1.6's or 1.7's layout to GDS on the thread counts of make
# release15; its spare check and port check run after this.
ci-flow:
ifneq ($(filter 1.5 1.6 1.7,$(CI_RELEASE)),)
	$(MAKE) -j1 release15-stage R15_STAGE=gds
else
	$(MAKE) -j1 release12-stage R12_STAGE=finish
	$(MAKE) -j3 --output-sync=target release12-stage R12_STAGE=gds release12-port-check \
		$(R13_LAYOUT_DIR)/6_final.gds $(R14_LAYOUT_DIR)/6_final.odb
endif

# The spare check must fail on a layout without spares: the stitched
# placement of 1.5, 1.6 or 1.7, before the spare stage.
.PHONY: ci-spare-check-case
ci-spare-check-case:
	mkdir -p $(CI_DIR)
	! $(call spare_check,$(R15_LAYOUT_DIR)/4_1_stitch.def) > $(CI_DIR)/spare_check_case.log 2>&1
	grep -q '^FAIL spares: no spare cluster' $(CI_DIR)/spare_check_case.log
	cat $(CI_DIR)/spare_check_case.log

# The spare check must fail on a spare register clocked behind a gate
# (release15.mk), after the spare check of 1.5, 1.6 or 1.7, which reads the same
# DEF.
.PHONY: ci-spare-clock-case
ci-spare-clock-case: release15-spares
	$(MAKE) -j1 spare-clock-case

# the spare check of 1.4 against its spare list, then its failing case on the
# same list; the layers that differ from 1.3's GDS, then their failing case
.PHONY: ci-release14-spares ci-release14-layers
ci-release14-spares:
	$(MAKE) -j1 release14-spares
	$(MAKE) -j1 spare-list-case
ci-release14-layers:
	$(MAKE) -j1 $(R14_LAYOUT_DIR)/6_final.gds
	$(MAKE) -j1 release14-layers
	$(MAKE) -j1 layer-diff-case

# the flow's checks at the placement and on the final layout of the
# release, each against its list of open items, 1.7's of its own
CI_FLOW_PENDING = $(if $(filter 1.7,$(CI_RELEASE)),flow/release17/pending,flow/release12/pending)
ci-flow-checks: ci-flow-check-place ci-flow-check-final
ci-flow-check-place:
	$(CI_LAYOUT) -j1 flow-check STAGE=place FLOW_PENDING=$(CI_FLOW_PENDING) CI_DIR=$(CI_DIR)/place
ci-flow-check-final:
	$(MAKE) -j1 flow-check LAYOUT_DIR=$(CI_FINAL_DIR) STAGE=final FLOW_PENDING=$(CI_FLOW_PENDING) \
		CI_DIR=$(CI_DIR)/final

ci-floorplan:
	$(CI_LAYOUT) -j1 check-floorplan

# Proofs: for 1.5, 1.6 and 1.7 the release's placed and final netlists against
# its patched RTL; for 1.4, 1.2's synthesized and placed netlists against
# 1.1's patched RTL, and 1.4's synthesis and final netlist against 1.4's. The
# layout is built by then, so the proofs name no layout target.
ci-equiv:
ifneq ($(filter 1.5 1.6 1.7,$(CI_RELEASE)),)
	$(MAKE) -j1 release15-equiv
else
	rm -rf $(R12_DIR)/equiv/3_place
	$(MAKE) -j1 equiv DESIGN_JSON=$(ECO_DESIGN_JSON) SYNTH_DIR=$(ECO_SYNTH_DIR) EQUIV_DIR=$(R12_DIR)/equiv \
		EQUIV_LAYOUT_DIR=$(R12_LAYOUT_DIR) EQUIV_LAYOUT_PREREQ= EQUIV_LAYOUT_STAGES=3_place
	$(MAKE) -j1 release14-equiv
endif

# on the final layout, whose chains are stitched, so that the cuts on the
# scan pins match their paths
ci-early: $(CURRENT_DESIGN_JSON)
	@$(call require,$(FINAL_DEF))
	signoff run $(SIGNOFF_CONFIG) --early $(FINAL_DEF) --out $(CI_DIR)/early

# the flow's own ends: unconstrained endpoints, constraints that match
# nothing, illegal macros, unconnected supplies, unrouted nets, router
# violations and negative slack that flow/pending does not list
STAGE ?= place
FLOW_PENDING ?= flow/pending
STAGE_DB_place = $(LAYOUT_DIR)/3_place.odb
STAGE_ROUTED_place = 0
STAGE_DB_final = $(LAYOUT_DIR)/6_final.odb
STAGE_ROUTED_final = 1
STAGE_DRC_final = $(LAYOUT_DIR)/6_final_drc.rpt
STAGE_SCENES_final = $(LAYOUT_DIR)/6_final.rpt
STAGE_DB_eco = $(ECO_LAYOUT_DIR)/6_final.odb
STAGE_ROUTED_eco = 1
STAGE_DRC_eco = $(ECO_LAYOUT_DIR)/6_final_drc.rpt
STAGE_SCENES_eco = $(ECO_LAYOUT_DIR)/6_final.rpt

flow-check:
	mkdir -p $(CI_DIR)
	CHECK_DB=$(STAGE_DB_$(STAGE)) CHECK_ROUTED=$(STAGE_ROUTED_$(STAGE)) CHECK_DRC=$(STAGE_DRC_$(STAGE)) CHECK_OUT=$(CI_DIR)/$(STAGE).figures \
		$(LAYOUT) -log $(CI_DIR)/$(STAGE)_check.log flow/checks.tcl
	CHECK_DB=$(STAGE_DB_$(STAGE)) CHECK_ROUTED=0 MODE_SDC=constraints/shift.sdc CHECK_OUT=$(CI_DIR)/$(STAGE)_shift.figures \
		$(LAYOUT) -log $(CI_DIR)/$(STAGE)_shift_check.log flow/checks.tcl
	$(PYTHON) scripts/check_flow.py $(STAGE) $(CI_DIR)/$(STAGE).figures $(CI_DIR)/$(STAGE)_check.log $(FLOW_PENDING) \
		$(if $(STAGE_SCENES_$(STAGE)),--scenes $(STAGE_SCENES_$(STAGE))) \
		--modes $(CI_DIR)/$(STAGE)_shift.figures.unconstrained

# the check must fail on figures and a log that break every rule
flow-check-case:
	mkdir -p $(CI_DIR)
	$(PYTHON) scripts/check_flow.py route tests/cases/flow_figures_bad.txt tests/cases/flow_check_bad.log /dev/null \
		> $(CI_DIR)/flow_check_case.log; test $$? -eq 1
	test $$(grep -c '^FAIL' $(CI_DIR)/flow_check_case.log) -eq 9

# The bench must fail on each deliberate fault: the patch goes onto a copy
# of the current RTL file, and the run named beside it must end in a fail.
# The cases run on the source of the current release. From 1.1 on one case
# takes the phase controller back to 1.0's ends, where the run control_end
# must fail; 1.4's controller takes a patch of its own, 1.6's TAP, whose
# result fields load as done rises, one of its own for the early status, and
# 1.7's bitmap bank one of its own for the late urgent harvest.
BENCH_CASES = $(if $(filter 1.6 1.7,$(RELEASE)),bench_tap_status_early_1_6,bench_tap_status_early):bist \
	$(if $(filter 1.7,$(RELEASE)),bench_harvest_urgent_late_1_7,bench_harvest_urgent_late):starvation
ifneq ($(filter 1.4 1.5 1.6 1.7,$(RELEASE)),)
BENCH_CASES += bench_control_at_end_1_0_on_1_4:control_end
else ifneq ($(RELEASE),1.0)
BENCH_CASES += bench_control_at_end_1_0:control_end
endif

.PHONY: bench-cases ci-bench-cases
ci-bench-cases: $(CURRENT_DESIGN_JSON)
	$(MAKE) bench-cases DESIGN_JSON=$(CURRENT_DESIGN_JSON)

bench-cases:
	for entry in $(BENCH_CASES); do \
		case=$${entry%%:*}; test=$${entry#*:}; dir=$(BENCH_DIR)/$$case; \
		file=$$(sed -n 's|^+++ b/||p' tests/cases/$$case.patch); \
		rm -rf $$dir && mkdir -p $$dir/rtl && cp $(SOURCE_ROOT)$$file $$dir/rtl/ && \
		patch -d $$dir -p1 --no-backup-if-mismatch < tests/cases/$$case.patch || exit 1; \
		rtl=$$(for source in $(RTL_FILES); do test $$source = $(SOURCE_ROOT)$$file && echo $$dir/$$file || echo $$source; done); \
		$(SIMULATE) -nospecify -v $(CLOCK_GATE_MODEL) $$rtl $(BENCH_FILES) $(MACRO_MODELS) \
			+test=$$test > $$dir/bench.log 2>&1; \
		grep -q '^BENCH FAIL' $$dir/bench.log || { echo "the bench passed $$case"; exit 1; }; \
		echo "$$case: +test=$$test failed as it should"; \
	done
