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

# the workload's activity on the synthesized netlist, as for 1.2, copied out
# only when its content changes
$(R15_ACTIVITY): release15-synth
	$(MAKE) $(R15_ACTIVITY_DIR)/power/workload.saif RECORDS_DIR=$(R15_ACTIVITY_DIR) OWN_DIR=$(R15_ACTIVITY_DIR)/own \
		FINAL_NETLIST=$(R15_SYNTH_NETLIST) DESIGN_JSON=$(R15_DESIGN_JSON) SYNTH_DIR=$(R15_SYNTH_DIR)
	cmp -s $(R15_ACTIVITY_DIR)/power/workload.saif $@ || cp $(R15_ACTIVITY_DIR)/power/workload.saif $@

release15-activity: $(R15_ACTIVITY)

# The layout of 1.5: the stages of flow/flow.mk with 1.2's settings and
# hooks and 1.5's after them, the spares placed between the stitched
# placement and the tree, and two stages after the routed repair, area
# recovery and hold buffer removal, ahead of the finishing stage.
R15_LAYOUT_DIR = $(R15_DIR)/layout
R15_SETTINGS = $(R12_SETTINGS) flow/release15/settings.tcl
R15_DATA = flow/release12/pins.txt $(R15_ACTIVITY) $(R13_TABLE)
R15_CTS_SCRIPT = flow/release15/cts.tcl flow/release15/macro_clock.tcl
R15_LAYOUT = $(MAKE) LAYOUT_DIR=$(R15_LAYOUT_DIR) DESIGN_JSON=$(R15_DESIGN_JSON) SYNTH_DIR=$(R15_SYNTH_DIR) \
	FLOW_SETTINGS="$(R15_SETTINGS)" FLOW_HOOKS=$(R12_HOOKS) FLOW_DATA="$(R15_DATA)" \
	CTS_SCRIPT="$(R15_CTS_SCRIPT)" CTS_INPUT=4_1_spares TIMING_ECO_SCRIPT="$(R12_ECO_SCRIPT)" \
	FINISH_INPUT=5_5_hold R12_ACTIVITY=$(R15_ACTIVITY)
R15_STAGE ?= gds
R15_ENV = LAYOUT_DIR=$(R15_LAYOUT_DIR) FLOW_SETTINGS="$(R15_SETTINGS)" FLOW_HOOKS=$(R12_HOOKS) \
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
		--liberty $(R15_LIBERTY) --clocked sdfh CLK --to-cells --report $(R15_LAYOUT_DIR)/spare_plan.rpt \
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
