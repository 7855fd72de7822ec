# Release 1.2 is a new layout of release 1.1's function: the patched source
# and its synthesis (eco.mk), laid out from the floorplan on with the power
# plan's settings, hooks and stage scripts, in the outline and with the pins
# of release 1.1. The layout stages are those of flow/flow.mk, run by a make
# of their own on the 1.2 folder.
R12_DIR ?= build/release12
R12_LAYOUT_DIR = $(R12_DIR)/layout
R12_SETTINGS = flow/release12/settings.tcl
R12_HOOKS ?= tools/release12
R12_ACTIVITY_DIR = $(R12_DIR)/activity
R12_ACTIVITY = $(R12_DIR)/workload.saif
R12_ACTIVITY_SCOPE = $(FUNCTIONAL_TOP)/dut
R12_DATA = flow/release12/pins.txt $(R12_ACTIVITY)
R12_ECO_SCRIPT ?= flow/release12/eco.tcl flow/release12/port_balance.tcl flow/release12/port_check.tcl
R12_LAYOUT = $(MAKE) LAYOUT_DIR=$(R12_LAYOUT_DIR) DESIGN_JSON=$(ECO_DESIGN_JSON) SYNTH_DIR=$(ECO_SYNTH_DIR) \
	FLOW_SETTINGS=$(R12_SETTINGS) FLOW_HOOKS=$(R12_HOOKS) FLOW_DATA="$(R12_DATA)" \
	TIMING_ECO_SCRIPT="$(R12_ECO_SCRIPT)" R12_ACTIVITY=$(R12_ACTIVITY)
R12_STAGE ?= gds
export R12_ACTIVITY R12_ACTIVITY_SCOPE

.PHONY: release12 release12-stage

# the whole layout of release 1.2 to GDS, and its ports a corner a session
release12: eco-synth $(R12_ACTIVITY)
	$(R12_LAYOUT) gds
	$(MAKE) release12-port-check

# one stage and those before it, such as R12_STAGE=cts
release12-stage: eco-synth $(R12_ACTIVITY)
	$(R12_LAYOUT) $(R12_STAGE)

# Power at the workload of a stage's database (R12_POWER_STAGE, with its SPEF
# where the stage wrote one, else the placement estimate), by group, class,
# unit and clock tree level. The activity is a gate-level run of the
# synthesized netlist, whose names the layout keeps; cells that layout adds
# take the activity that the timer propagates.
R12_POWER_STAGE ?= 4_2_cts
R12_POWER_DIR = $(R12_DIR)/power/$(R12_POWER_STAGE)
POWER_FIGURES = $(LAYOUT) -log $(1)/power_figures.log scripts/power_figures.tcl > /dev/null || (tail -20 $(1)/power_figures.log; exit 1)

# the rule names 1.2's own file, so that a later release that passes its own
# activity as R12_ACTIVITY does not take 1.1's synthesis as a prerequisite
$(R12_DIR)/workload.saif: $(ECO_SYNTH_NETLIST)
	$(MAKE) $(R12_ACTIVITY_DIR)/power/workload.saif RECORDS_DIR=$(R12_ACTIVITY_DIR) OWN_DIR=$(R12_ACTIVITY_DIR)/own \
		FINAL_NETLIST=$(ECO_SYNTH_NETLIST) DESIGN_JSON=$(ECO_DESIGN_JSON) SYNTH_DIR=$(ECO_SYNTH_DIR)
	cp $(R12_ACTIVITY_DIR)/power/workload.saif $@

.PHONY: release12-activity release12-power
release12-activity: $(R12_ACTIVITY)

release12-power: $(R12_ACTIVITY)
	@$(call require,$(R12_LAYOUT_DIR)/$(R12_POWER_STAGE).odb)
	mkdir -p $(R12_POWER_DIR)
	POWER_LIBS="$(TYPICAL_LIB_FILES)" POWER_DB=$(R12_LAYOUT_DIR)/$(R12_POWER_STAGE).odb POWER_SDC=constraints/func.sdc \
	POWER_SPEF=$(wildcard $(R12_LAYOUT_DIR)/$(R12_POWER_STAGE).spef) POWER_SAIF=$< POWER_SCOPE=$(FUNCTIONAL_TOP)/dut \
	POWER_OUT=$(R12_POWER_DIR) $(call POWER_FIGURES,$(R12_POWER_DIR))
	$(PYTHON) scripts/power_figures.py $(R12_POWER_DIR) | tee $(R12_POWER_DIR)/summary.txt

# insertion delay and skew of each clock at SS, TT and FF, a session a corner,
# on a routed database (CLOCK_DIR: its folder) and its extraction
CLOCK_DIR ?= $(R12_LAYOUT_DIR)
CLOCK_STAGE ?= 6_final
.PHONY: clock-figures
clock-figures:
	@$(call require,$(CLOCK_DIR)/$(CLOCK_STAGE).odb $(CLOCK_DIR)/$(CLOCK_STAGE).spef)
	for corner in SS TT FF; do \
		CLOCK_LIBS="$(call corner_libs,$${corner}) $(MACRO_LIB_FILES)" CLOCK_DB=$(CLOCK_DIR)/$(CLOCK_STAGE).odb \
		CLOCK_SPEF=$(CLOCK_DIR)/$(CLOCK_STAGE).spef CLOCK_CORNER=$$corner CLOCK_OUT=$(CLOCK_DIR)/clock_$$corner.txt \
		$(LAYOUT) -log $(CLOCK_DIR)/clock_$$corner.log scripts/clock_figures.tcl > /dev/null \
			|| { tail -20 $(CLOCK_DIR)/clock_$$corner.log; exit 1; }; \
	done
	cat $(CLOCK_DIR)/clock_SS.txt $(CLOCK_DIR)/clock_TT.txt $(CLOCK_DIR)/clock_FF.txt

# The 1.2 netlists against the patched RTL: the synthesized one, the placed
# one and the final one. The make that runs the proofs takes the patched
# source, so it is kept from the layout stages, and the proofs of the layout
# netlists are made again each time.
.PHONY: release12-equiv
release12-equiv: release12
	rm -rf $(R12_DIR)/equiv/3_place $(R12_DIR)/equiv/6_final
	$(MAKE) equiv DESIGN_JSON=$(ECO_DESIGN_JSON) SYNTH_DIR=$(ECO_SYNTH_DIR) EQUIV_DIR=$(R12_DIR)/equiv \
		EQUIV_LAYOUT_DIR=$(R12_LAYOUT_DIR) EQUIV_LAYOUT_PREREQ= EQUIV_LAYOUT_STAGES="3_place 6_final"

# The pin table's generator must fail on a DEF without a pins section.
.PHONY: pin-table-case
pin-table-case:
	mkdir -p $(R12_DIR)
	! $(PYTHON) scripts/pin_table.py tests/cases/pin_table_bad.def > $(R12_DIR)/pin_table_case.log 2>&1
	grep -q 'FAIL pin table: .* has no PINS section' $(R12_DIR)/pin_table_case.log
	cat $(R12_DIR)/pin_table_case.log

# the ports of the tightest budgets on the final layout, a corner a session,
# the two sessions side by side
.PHONY: release12-port-check
release12-port-check:
	@$(call require,$(R12_LAYOUT_DIR)/6_final.odb $(R12_LAYOUT_DIR)/6_final.spef)
	pids=; for corner in slow fast; do \
		FLOW_SETTINGS=$(R12_SETTINGS) PORT_CHECK_CORNER=$$corner PORT_CHECK_DB=$(R12_LAYOUT_DIR)/6_final.odb \
		PORT_CHECK_SPEF=$(R12_LAYOUT_DIR)/6_final.spef PORT_CHECK_OUT=$(R12_LAYOUT_DIR)/port_check_$$corner.txt \
		$(LAYOUT) -log $(R12_LAYOUT_DIR)/port_check_$$corner.log flow/release12/port_check.tcl > /dev/null & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	test $$status -eq 0 || { tail -20 $(R12_LAYOUT_DIR)/port_check_slow.log $(R12_LAYOUT_DIR)/port_check_fast.log; exit 1; }
	$(PYTHON) scripts/port_check.py $(R12_LAYOUT_DIR)/port_check_slow.txt $(R12_LAYOUT_DIR)/port_check_fast.txt \
		--settings $(R12_SETTINGS)

# the layout picture of release 1.2, doc/layout_1_2.png
.PHONY: release12-picture
release12-picture:
	@$(call require,$(R12_LAYOUT_DIR)/6_final.def)
	LAYOUT_DIR=$(R12_LAYOUT_DIR) LAYOUT_PICTURE=doc/layout_1_2.png QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit \
		-no_splash -log $(R12_LAYOUT_DIR)/picture.log flow/report.tcl

# The worst hold path through each hold buffer of a routed database at the
# fast corner, the repair modes in one session: class, stage, clocks and their
# arrivals. The stage comes from the hold buffers that the clock tree and
# global route databases of the same layout already held.
HOLD_ARRIVALS_LAYOUT ?= $(R12_LAYOUT_DIR)
HOLD_ARRIVALS_STAGE ?= 6_final
HOLD_ARRIVALS_EARLY_DIR ?= $(HOLD_ARRIVALS_LAYOUT)
HOLD_ARRIVALS_EARLY ?= 4_2_cts 5_1_grt
HOLD_ARRIVALS_DIR ?= $(R12_DIR)/hold
HOLD_ARRIVALS_NAME ?= $(HOLD_ARRIVALS_STAGE)
HOLD_ARRIVALS_MODES ?= func shift
HOLD_ARRIVALS_BASE = $(HOLD_ARRIVALS_DIR)/$(HOLD_ARRIVALS_NAME)
.PHONY: hold-arrivals
hold-arrivals:
	mkdir -p $(HOLD_ARRIVALS_DIR)
	for stage in $(HOLD_ARRIVALS_EARLY); do \
		ARRIVALS_DB=$(HOLD_ARRIVALS_EARLY_DIR)/$$stage.odb ARRIVALS_NAMES_OUT=$(HOLD_ARRIVALS_BASE)_$$stage.names \
		$(LAYOUT) -log $(HOLD_ARRIVALS_BASE)_$$stage.log scripts/hold_arrivals.tcl > /dev/null \
			|| { tail -5 $(HOLD_ARRIVALS_BASE)_$$stage.log; exit 1; }; \
	done
	ARRIVALS_LIBS="$(call corner_libs,FF) $(MACRO_LIB_FILES)" ARRIVALS_MODES="$(HOLD_ARRIVALS_MODES)" \
	ARRIVALS_DB=$(HOLD_ARRIVALS_LAYOUT)/$(HOLD_ARRIVALS_STAGE).odb \
	ARRIVALS_SPEF=$(wildcard $(HOLD_ARRIVALS_LAYOUT)/$(HOLD_ARRIVALS_STAGE).spef) \
	ARRIVALS_STAGES="$(foreach stage,$(HOLD_ARRIVALS_EARLY),$(stage) $(HOLD_ARRIVALS_BASE)_$(stage).names)" \
	ARRIVALS_OUT=$(HOLD_ARRIVALS_BASE).txt \
		$(LAYOUT) -log $(HOLD_ARRIVALS_BASE).log scripts/hold_arrivals.tcl > /dev/null \
		|| { tail -5 $(HOLD_ARRIVALS_BASE).log; exit 1; }
	cat $(HOLD_ARRIVALS_BASE).txt
