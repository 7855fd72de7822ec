# Release 1.4 is a metal-only ECO on release 1.3's routed database: four
# faults at collisions of the interface are fixed with 1.3's spare cells. The
# RTL and bench of 1.1's patched copy stay as they are; 1.4's changes are the
# patches in eco/release14, which apply after 1.1's to a copy under
# build/release14/source. A second copy takes 1.4's bench patches alone, so
# that the new bench runs are seen to fail on release 1.3's RTL.
R14_DIR ?= build/release14
R14_SOURCE = $(R14_DIR)/source
R14_DESIGN_JSON = $(R14_SOURCE)/design.json
R14_RTL_PATCHES = $(sort $(wildcard eco/release14/rtl*.patch))
R14_BENCH_PATCHES = $(sort $(wildcard eco/release14/bench*.patch))
R14_PATCHES = $(ECO_PATCHES) $(R14_RTL_PATCHES) $(R14_BENCH_PATCHES)
R14_OLD_SOURCE = $(R14_DIR)/source_1_3
R14_OLD_DESIGN_JSON = $(R14_OLD_SOURCE)/design.json
R14_SYNTH_DIR = $(R14_DIR)/synth
R14_SYNTH_NETLIST = $(R14_SYNTH_DIR)/$(DESIGN_NAME).v

.PHONY: release14-source release14-synth release14-bench release14-bench-old

# the patched copies, made again only when a source or patch changes
$(R14_DIR)/source.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum design.json scripts/eco_source.py $(R14_PATCHES) $$(find rtl tb model -type f | sort) > $@.$$$$; \
		if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(R14_DESIGN_JSON): $(R14_DIR)/source.sum
	$(PYTHON) scripts/eco_source.py $(R14_SOURCE) $(R14_PATCHES)

$(R14_OLD_DESIGN_JSON): $(R14_DIR)/source.sum
	$(PYTHON) scripts/eco_source.py $(R14_OLD_SOURCE) $(ECO_PATCHES) $(R14_BENCH_PATCHES)

release14-source: $(R14_DESIGN_JSON) $(R14_OLD_DESIGN_JSON)

release14-synth: $(R14_DESIGN_JSON)
	$(MAKE) synth DESIGN_JSON=$(R14_DESIGN_JSON) SYNTH_DIR=$(R14_SYNTH_DIR)

# the bench on the patched copy, TEST as for make bench
release14-bench: $(R14_DESIGN_JSON)
	$(MAKE) bench DESIGN_JSON=$(R14_DESIGN_JSON) BENCH_DIR=$(R14_DIR)/bench

# the same bench on release 1.3's RTL
release14-bench-old: $(R14_OLD_DESIGN_JSON)
	$(MAKE) bench DESIGN_JSON=$(R14_OLD_DESIGN_JSON) BENCH_DIR=$(R14_DIR)/bench_1_3

# The ECO edits 1.3's routed database with its spares. It reruns when the
# base layout or the content of its scripts changes.
R14_LAYOUT_DIR = $(R14_DIR)/layout
R14_BASE = $(R13_LAYOUT_DIR)/6_final
R14_SCRIPTS = $(LAYOUT_LATE) $(R12_SETTINGS) flow/release14/eco.tcl flow/release14/edits.tcl \
	$(wildcard $(R12_HOOKS)/layout_eco14.tcl)
R14_ENV = LAYOUT_DIR=$(R14_LAYOUT_DIR) FLOW_SETTINGS=$(R12_SETTINGS) FLOW_HOOKS=$(R12_HOOKS)

# the edits alone on the base, before routing, and their proof against the
# patched RTL with the proof of 1.4's synthesis
.PHONY: release14-edits-equiv
$(R14_DIR)/edits/edits.odb: $(R14_BASE).odb flow/release14/eco.tcl flow/release14/edits.tcl
	mkdir -p $(@D)
	$(R14_ENV) ECO14_BASE=$(R14_BASE).odb ECO14_EDITS_ONLY=$@ $(LAYOUT) -log $(@D)/edits.log flow/release14/eco.tcl

release14-edits-equiv: $(R14_DIR)/edits/edits.odb release14-synth
	rm -rf $(R14_DIR)/equiv/edits
	$(MAKE) equiv DESIGN_JSON=$(R14_DESIGN_JSON) SYNTH_DIR=$(R14_SYNTH_DIR) EQUIV_DIR=$(R14_DIR)/equiv \
		EQUIV_LAYOUT_DIR=$(R14_DIR)/edits EQUIV_LAYOUT_PREREQ= EQUIV_LAYOUT_STAGES=edits

$(R14_LAYOUT_DIR)/eco14.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(R14_SCRIPTS) > $@.$$$$; \
		if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(R14_LAYOUT_DIR)/5_3_eco.odb: override THREADS = $(ROUTE_THREADS)
$(R14_LAYOUT_DIR)/5_3_eco.odb: $(R14_LAYOUT_DIR)/eco14.sum $(R14_BASE).odb
	$(R14_ENV) ECO14_BASE=$(R14_BASE).odb $(LAYOUT) -log $(R14_LAYOUT_DIR)/5_3_eco14.log flow/release14/eco.tcl

# the finishing stage of 1.0 with 1.2's settings, as for 1.3
$(R14_LAYOUT_DIR)/finish.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(LAYOUT_LATE) $(R12_SETTINGS) flow/finish.tcl $(wildcard $(R12_HOOKS)/layout_finish.tcl) > $@.$$$$; \
		if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(R14_LAYOUT_DIR)/6_final.odb: override THREADS = $(ROUTE_THREADS)
$(R14_LAYOUT_DIR)/6_final.odb: $(R14_LAYOUT_DIR)/finish.sum $(R14_LAYOUT_DIR)/5_3_eco.odb
	$(R14_ENV) $(LAYOUT) -log $(R14_LAYOUT_DIR)/6_final.log flow/finish.tcl

$(R14_LAYOUT_DIR)/6_final.def $(R14_LAYOUT_DIR)/6_final.v $(R14_LAYOUT_DIR)/6_final.spef: $(R14_LAYOUT_DIR)/6_final.odb ;

$(R14_LAYOUT_DIR)/6_final.gds: $(LAYOUT_DIR)/gds.sum $(R14_LAYOUT_DIR)/6_final.def
	$(GDS_PYTHON) flow/gds.py $(R14_LAYOUT_DIR)/6_final.def $@ --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --cells $(CELL_GDS) --allow-empty '^fake' \
		> $(R14_LAYOUT_DIR)/6_final_gds.log || (cat $(R14_LAYOUT_DIR)/6_final_gds.log; exit 1)

.PHONY: release14 release14-layout
release14-layout: $(R14_LAYOUT_DIR)/6_final.gds

# the whole of 1.4: 1.3's layout, the ECO on it and the ports a corner a
# session
release14: release13 release14-synth
	$(MAKE) release14-layout
