# Release 1.5 is a new base layout of release 1.4's function in 1.4's
# outline, ports, pins and pin order (Myeik-FME specification, section
# Release 1.5). The RTL is the locked rtl/ with 1.1's and 1.4's patches,
# applied to a copy under build/release15/source as for 1.4; it is
# synthesized anew and laid out by the stages of flow/flow.mk with 1.2's
# settings and hooks, and 1.5's settings and stage scripts after them.
R15_DIR ?= build/release15
R15_SOURCE = $(R15_DIR)/source
R15_DESIGN_JSON = $(R15_SOURCE)/design.json
R15_PATCHES = $(R14_PATCHES)
R15_SYNTH_DIR = $(R15_DIR)/synth
R15_SYNTH_NETLIST = $(R15_SYNTH_DIR)/$(DESIGN_NAME).v
R15_ACTIVITY_DIR = $(R15_DIR)/activity
R15_ACTIVITY = $(R15_DIR)/workload.saif

.PHONY: release15-source release15-synth release15-activity

$(R15_DIR)/source.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum design.json scripts/eco_source.py $(R15_PATCHES) $$(find rtl tb model -type f | sort) > $@.$$$$; \
		if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(R15_DESIGN_JSON): $(R15_DIR)/source.sum
	$(PYTHON) scripts/eco_source.py $(R15_SOURCE) $(R15_PATCHES)

release15-source: $(R15_DESIGN_JSON)

release15-synth: $(R15_DESIGN_JSON)
	$(MAKE) synth DESIGN_JSON=$(R15_DESIGN_JSON) SYNTH_DIR=$(R15_SYNTH_DIR)

# the workload's activity on the synthesized netlist, as for 1.2, run again
# only when the content of the netlist or of the bench changes
$(R15_DIR)/synth.sum: release15-synth
	@sha256sum $(R15_SYNTH_NETLIST) $$(find $(R15_SOURCE)/tb $(R15_SOURCE)/model -type f | sort) > $@.$$$$; \
		if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(R15_ACTIVITY): $(R15_DIR)/synth.sum
	$(MAKE) $(R15_ACTIVITY_DIR)/power/workload.saif RECORDS_DIR=$(R15_ACTIVITY_DIR) OWN_DIR=$(R15_ACTIVITY_DIR)/own \
		FINAL_NETLIST=$(R15_SYNTH_NETLIST) DESIGN_JSON=$(R15_DESIGN_JSON) SYNTH_DIR=$(R15_SYNTH_DIR)
	cp $(R15_ACTIVITY_DIR)/power/workload.saif $@

release15-activity: $(R15_ACTIVITY)

# The layout of 1.5: the stages of flow/flow.mk with 1.2's settings and
# hooks and 1.5's after them, the spares placed between the stitched
# placement and the tree, and two stages after the routed repair, area
# recovery and hold buffer removal, ahead of the finishing stage.
R15_LAYOUT_DIR = $(R15_DIR)/layout
R15_SETTINGS = $(R12_SETTINGS) flow/release15/settings.tcl
R15_HOOKS = tools/release15
R15_DATA = flow/release12/pins.txt $(R15_ACTIVITY) $(R13_TABLE) $(wildcard $(R12_HOOKS)/*.tcl) $(R15_HOOKS)/hold.tcl
R15_CTS_SCRIPT = flow/release15/cts.tcl flow/release15/macro_clock.tcl flow/release15/spare_clocks.tcl \
	scripts/check_spares.py
R15_LAYOUT = $(MAKE) LAYOUT_DIR=$(R15_LAYOUT_DIR) DESIGN_JSON=$(R15_DESIGN_JSON) SYNTH_DIR=$(R15_SYNTH_DIR) \
	FLOW_SETTINGS="$(R15_SETTINGS)" FLOW_HOOKS=$(R15_HOOKS) FLOW_DATA="$(R15_DATA)" \
	CTS_SCRIPT="$(R15_CTS_SCRIPT)" CTS_INPUT=4_1_spares TIMING_ECO_SCRIPT="$(R12_ECO_SCRIPT)" \
	FINISH_INPUT=$(R15_FINISH_INPUT) R12_ACTIVITY=$(R15_ACTIVITY) SPARE_LEAF_CHECK="$(R15_LEAF_CHECK)"
# a later release may add stages of its own after hold buffer removal,
# ahead of the finishing stage (release16.mk): the event bus trim, the
# port registers' clock leaves (release17.mk) and a hold margin stage after
# them; each variable names the stage's script and the files that it reads
R15_PORT_TRIM ?=
R15_PORT_CLOCK ?=
R15_HOLD_MARGIN ?=
R15_MARGIN_INPUT = $(if $(R15_PORT_CLOCK),5_6_clock,5_6_ports)
R15_FINISH_INPUT = $(if $(R15_HOLD_MARGIN),5_7_margin,$(if $(R15_PORT_TRIM),5_6_ports,5_5_hold))
R15_STAGE ?= gds
R15_PICTURE ?= doc/layout_1_5.png
R15_LEAF_CHECK = $(PYTHON) scripts/check_spares.py --table $(R13_TABLE) --lef $(SC_LEFS) --clock-leaves clk \
	--sdc constraints/func.sdc
export SPARE_LEAF_CHECK
R15_ENV = LAYOUT_DIR=$(R15_LAYOUT_DIR) FLOW_SETTINGS="$(R15_SETTINGS)" FLOW_HOOKS=$(R15_HOOKS) \
	R12_ACTIVITY=$(R15_ACTIVITY)
R15_LIBERTY = $(R13_LIBERTY)

.PHONY: release15 release15-stage

release15: release15-activity
	$(R15_LAYOUT) gds

# one stage and those before it, such as R15_STAGE=cts
release15-stage: release15-activity
	$(R15_LAYOUT) $(R15_STAGE)

# spares on the stitched placement: the free sites as fillers, the plan on
# them, and the insertion
$(eval $(call content_sum,spares,$(LAYOUT_COMMON) $(R13_TABLE) scripts/spare_plan.py flow/release15/spare_sites.tcl \
	flow/release15/spares.tcl $(call hooks,spares)))

$(R15_LAYOUT_DIR)/4_1_spares.odb: $(R15_LAYOUT_DIR)/spares.sum $(R15_LAYOUT_DIR)/4_1_stitch.odb
	SPARE_SITES=$(R15_LAYOUT_DIR)/4_1_spare_sites.def $(LAYOUT) -log $(R15_LAYOUT_DIR)/4_1_spare_sites.log \
		flow/release15/spare_sites.tcl
	$(PYTHON) scripts/spare_plan.py $(R15_LAYOUT_DIR)/4_1_spare_sites.def --table $(R13_TABLE) --lef $(SC_LEFS) \
		--liberty $(R15_LIBERTY) --to-cells --report $(R15_LAYOUT_DIR)/spare_plan.rpt \
		--edits $(R15_LAYOUT_DIR)/spare_edits.txt
	rm -f $(R15_LAYOUT_DIR)/4_1_spare_sites.def
	SPARE_EDITS=$(R15_LAYOUT_DIR)/spare_edits.txt $(LAYOUT) -log $(R15_LAYOUT_DIR)/4_1_spares.log flow/release15/spares.tcl

# area recovery and hold buffer removal on the routed layout
$(eval $(call content_sum,area,$(LAYOUT_LATE) flow/release15/area.tcl flow/release15/routed_edits.tcl $(call hooks,area)))
$(eval $(call content_sum,hold,$(LAYOUT_LATE) flow/release15/hold.tcl flow/release15/routed_edits.tcl $(call hooks,hold)))

$(R15_LAYOUT_DIR)/5_4_area.odb: override THREADS = $(ROUTE_THREADS)
$(R15_LAYOUT_DIR)/5_4_area.odb: $(R15_LAYOUT_DIR)/area.sum $(R15_LAYOUT_DIR)/5_3_eco.odb
	$(LAYOUT) -log $(R15_LAYOUT_DIR)/5_4_area.log flow/release15/area.tcl

$(R15_LAYOUT_DIR)/5_5_hold.odb: override THREADS = $(ROUTE_THREADS)
$(R15_LAYOUT_DIR)/5_5_hold.odb: $(R15_LAYOUT_DIR)/hold.sum $(R15_LAYOUT_DIR)/5_4_area.odb
	$(LAYOUT) -log $(R15_LAYOUT_DIR)/5_5_hold.log flow/release15/hold.tcl

ifneq ($(R15_PORT_TRIM),)
$(eval $(call content_sum,ports,$(LAYOUT_LATE) $(R15_PORT_TRIM) flow/release15/routed_edits.tcl \
	flow/release15/ports.tcl flow/release12/port_balance.tcl flow/release12/port_check.tcl $(call hooks,ports)))

$(R15_LAYOUT_DIR)/5_6_ports.odb: override THREADS = $(ROUTE_THREADS)
$(R15_LAYOUT_DIR)/5_6_ports.odb: $(R15_LAYOUT_DIR)/ports.sum $(R15_LAYOUT_DIR)/5_5_hold.odb
	$(LAYOUT) -log $(R15_LAYOUT_DIR)/5_6_ports.log $(R15_PORT_TRIM)
endif

# the port registers' clock leaves after the trim (release17.mk)
ifneq ($(R15_PORT_CLOCK),)
$(eval $(call content_sum,port_clock,$(LAYOUT_LATE) $(R15_PORT_CLOCK) flow/release15/routed_edits.tcl \
	$(call hooks,port_clock)))

$(R15_LAYOUT_DIR)/5_6_clock.odb: override THREADS = $(ROUTE_THREADS)
$(R15_LAYOUT_DIR)/5_6_clock.odb: $(R15_LAYOUT_DIR)/port_clock.sum $(R15_LAYOUT_DIR)/5_6_ports.odb
	$(LAYOUT) -log $(R15_LAYOUT_DIR)/5_6_clock.log $(R15_PORT_CLOCK)
endif

# the hold margin stage after the trim, whose readings OpenROAD's timer
# makes, a mode a session, four side by side
ifneq ($(R15_HOLD_MARGIN),)
export HOLD_READER = $(OPENROAD) -exit -no_splash -threads 2
$(eval $(call content_sum,margin,$(LAYOUT_LATE) $(R15_HOLD_MARGIN) flow/release15/routed_edits.tcl \
	$(call hooks,margin)))

$(R15_LAYOUT_DIR)/5_7_margin.odb: override THREADS = $(ROUTE_THREADS)
$(R15_LAYOUT_DIR)/5_7_margin.odb: $(R15_LAYOUT_DIR)/margin.sum $(R15_LAYOUT_DIR)/$(R15_MARGIN_INPUT).odb
	MARGIN_INPUT=$(R15_MARGIN_INPUT) $(LAYOUT) -log $(R15_LAYOUT_DIR)/5_7_margin.log $(firstword $(R15_HOLD_MARGIN))
endif

# the hold buffers that global route foretells (section Release 1.5, Hold
# aims)
.PHONY: release15-projection
release15-projection:
	@$(call require,$(R15_LAYOUT_DIR)/5_1_grt.odb)
	$(R15_ENV) $(LAYOUT) -log $(R15_LAYOUT_DIR)/5_1_projection.log flow/release15/projection.tcl > /dev/null \
		|| { tail -20 $(R15_LAYOUT_DIR)/5_1_projection.log; exit 1; }
	cat $(R15_LAYOUT_DIR)/5_1_projection.txt

# the whole of 1.5: the layout, its spare check with both rules and its
# ports a corner a session
.PHONY: release15-all release15-spares release15-port-check release15-equiv release15-picture
release15-all: release15
	$(MAKE) release15-spares
	$(MAKE) release15-port-check

# the count by kind, the distance rule to the cells and the clock leaf rule
release15-spares:
	@$(call require,$(R15_LAYOUT_DIR)/6_final.def)
	$(call spare_check,$(R15_LAYOUT_DIR)/6_final.def) --clock-leaves clk --sdc constraints/func.sdc \
		> $(R15_LAYOUT_DIR)/spare_check.rpt; status=$$?; cat $(R15_LAYOUT_DIR)/spare_check.rpt; exit $$status

# A spare register whose clock pin lies on an ungated net of the clk tree
# counts as free; one behind a clock gate does not. On 1.5's final layout
# with a joined spare register moved onto a macro gate's output, the check
# must fail on that register and on nothing else.
.PHONY: spare-clock-case
spare-clock-case:
	@$(call require,$(R15_LAYOUT_DIR)/6_final.def)
	$(PYTHON) scripts/def_rewire.py $(R15_LAYOUT_DIR)/6_final.def tests/cases/spare_clock_gated.txt \
		$(R15_LAYOUT_DIR)/spare_clock_case.def
	! $(call spare_check,$(R15_LAYOUT_DIR)/spare_clock_case.def) --clock-leaves clk --sdc constraints/func.sdc \
		> $(R15_LAYOUT_DIR)/spare_clock_case.log 2>&1
	rm -f $(R15_LAYOUT_DIR)/spare_clock_case.def
	grep '^FAIL' $(R15_LAYOUT_DIR)/spare_clock_case.log
	grep -q 'spare_c04_sdfh_1/CLK is not tied' $(R15_LAYOUT_DIR)/spare_clock_case.log
	test $$(grep -c 'is not tied' $(R15_LAYOUT_DIR)/spare_clock_case.log) -eq 1

release15-port-check:
	@$(call require,$(R15_LAYOUT_DIR)/6_final.odb $(R15_LAYOUT_DIR)/6_final.spef)
	pids=; for corner in slow fast; do \
		FLOW_SETTINGS="$(R15_SETTINGS)" PORT_CHECK_CORNER=$$corner PORT_CHECK_DB=$(R15_LAYOUT_DIR)/6_final.odb \
		PORT_CHECK_SPEF=$(R15_LAYOUT_DIR)/6_final.spef PORT_CHECK_OUT=$(R15_LAYOUT_DIR)/port_check_$$corner.txt \
		LAYOUT_DIR=$(R15_LAYOUT_DIR) $(LAYOUT) -log $(R15_LAYOUT_DIR)/port_check_$$corner.log \
		flow/release12/port_check.tcl > /dev/null & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	test $$status -eq 0 || { tail -20 $(R15_LAYOUT_DIR)/port_check_slow.log $(R15_LAYOUT_DIR)/port_check_fast.log; exit 1; }
	$(PYTHON) scripts/port_check.py $(R15_LAYOUT_DIR)/port_check_slow.txt $(R15_LAYOUT_DIR)/port_check_fast.txt \
		--settings $(R12_SETTINGS)

# 1.5's synthesized, placed and final netlists against its patched RTL
release15-equiv:
	@$(call require,$(R15_LAYOUT_DIR)/3_place.odb $(R15_LAYOUT_DIR)/6_final.odb)
	rm -rf $(R15_DIR)/equiv/3_place $(R15_DIR)/equiv/6_final
	$(MAKE) equiv DESIGN_JSON=$(R15_DESIGN_JSON) SYNTH_DIR=$(R15_SYNTH_DIR) EQUIV_DIR=$(R15_DIR)/equiv \
		EQUIV_LAYOUT_DIR=$(R15_LAYOUT_DIR) EQUIV_LAYOUT_PREREQ= EQUIV_LAYOUT_STAGES="3_place 6_final"

# the layout picture of release 1.5, doc/layout_1_5.png
release15-picture:
	@$(call require,$(R15_LAYOUT_DIR)/6_final.def)
	LAYOUT_DIR=$(R15_LAYOUT_DIR) LAYOUT_PICTURE=$(R15_PICTURE) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit \
		-no_splash -log $(R15_LAYOUT_DIR)/picture.log flow/report.tcl

# hold buffers by class and by the stage that added them, and the tree's
# figures (macro clock arrivals, credit, check difference) at the clock
# tree stage and on the final layout
R15_FIGURES_DIR = $(R15_DIR)/figures
.PHONY: release15-hold-buffers release15-tree release15-power
release15-hold-buffers:
	$(MAKE) hold-buffers LAYOUT_DIR=$(R15_LAYOUT_DIR) HOLD_EARLY_STAGES="4_2_cts 5_1_grt 5_2_route 5_3_eco 5_4_area"

release15-tree:
	$(MAKE) hold-arrivals HOLD_ARRIVALS_LAYOUT=$(R15_LAYOUT_DIR) HOLD_ARRIVALS_STAGE=4_2_cts HOLD_ARRIVALS_EARLY= \
		HOLD_ARRIVALS_DIR=$(R15_FIGURES_DIR)
	$(MAKE) hold-arrivals HOLD_ARRIVALS_LAYOUT=$(R15_LAYOUT_DIR) HOLD_ARRIVALS_STAGE=6_final \
		HOLD_ARRIVALS_EARLY="4_2_cts 5_1_grt 5_3_eco 5_4_area" HOLD_ARRIVALS_DIR=$(R15_FIGURES_DIR)

# power at the workload by group and class, at the clock tree stage and on
# the final layout (R15_POWER_STAGE)
R15_POWER_STAGE ?= 6_final
release15-power:
	$(MAKE) release12-power R12_LAYOUT_DIR=$(R15_LAYOUT_DIR) R12_POWER_STAGE=$(R15_POWER_STAGE) \
		R12_POWER_DIR=$(R15_DIR)/power/$(R15_POWER_STAGE) R12_ACTIVITY=$(R15_ACTIVITY)
