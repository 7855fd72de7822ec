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

.PHONY: release14 release14-layout release14-spares release14-port-check release14-equiv spare-list-case
release14-layout: $(R14_LAYOUT_DIR)/6_final.gds

# The spare list of 1.4 marks the spares that the ECO took, and the spare
# check holds the layout to it.
R14_SPARES_DIR = $(R14_DIR)/spares
R14_SPARE_LIST = $(R14_SPARES_DIR)/$(DESIGN_NAME)_spares.txt
release14-spares:
	@$(call require,$(R14_LAYOUT_DIR)/6_final.def $(R14_LAYOUT_DIR)/spares_used.txt)
	$(MAKE) handoff-spares RELEASE=1.4 HANDOFF_DIR=$(R14_SPARES_DIR)
	$(call spare_check,$(R14_LAYOUT_DIR)/6_final.def) --list $(R14_SPARE_LIST) > $(R14_SPARES_DIR)/spare_check.rpt; \
		status=$$?; cat $(R14_SPARES_DIR)/spare_check.rpt; exit $$status

# The check must fail on a list with a used spare marked free and a free one
# marked used.
spare-list-case:
	@$(call require,$(R14_LAYOUT_DIR)/6_final.def $(R14_SPARE_LIST))
	sed -f tests/cases/spare_list_bad.sed $(R14_SPARE_LIST) > $(R14_SPARES_DIR)/case_list.txt
	test "$$(diff $(R14_SPARE_LIST) $(R14_SPARES_DIR)/case_list.txt | grep -c '^>')" -eq 2
	! $(call spare_check,$(R14_LAYOUT_DIR)/6_final.def) --list $(R14_SPARES_DIR)/case_list.txt \
		> $(R14_SPARES_DIR)/case.log 2>&1
	grep '^FAIL' $(R14_SPARES_DIR)/case.log
	grep -q '^FAIL spares: spare_c32_or2_1 is used but not marked used' $(R14_SPARES_DIR)/case.log
	grep -q '^FAIL spares: spare_c05_inv_1 is marked used .* but all its inputs are tied' $(R14_SPARES_DIR)/case.log

release14-port-check:
	@$(call require,$(R14_LAYOUT_DIR)/6_final.odb $(R14_LAYOUT_DIR)/6_final.spef)
	pids=; for corner in slow fast; do \
		FLOW_SETTINGS=$(R12_SETTINGS) PORT_CHECK_CORNER=$$corner PORT_CHECK_DB=$(R14_LAYOUT_DIR)/6_final.odb \
		PORT_CHECK_SPEF=$(R14_LAYOUT_DIR)/6_final.spef PORT_CHECK_OUT=$(R14_LAYOUT_DIR)/port_check_$$corner.txt \
		LAYOUT_DIR=$(R14_LAYOUT_DIR) $(LAYOUT) -log $(R14_LAYOUT_DIR)/port_check_$$corner.log \
		flow/release12/port_check.tcl > /dev/null & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	test $$status -eq 0 || { tail -20 $(R14_LAYOUT_DIR)/port_check_slow.log $(R14_LAYOUT_DIR)/port_check_fast.log; exit 1; }
	$(PYTHON) scripts/port_check.py $(R14_LAYOUT_DIR)/port_check_slow.txt $(R14_LAYOUT_DIR)/port_check_fast.txt \
		--settings $(R12_SETTINGS)

# the whole of 1.4: 1.3's layout, the ECO on it, the spares against the
# spare list and the ports a corner a session
release14: release13 release14-synth
	$(MAKE) release14-layout
	$(MAKE) release14-spares
	$(MAKE) release14-port-check

# 1.4's final netlist against the patched RTL, with the proof of its
# synthesis
release14-equiv:
	@$(call require,$(R14_LAYOUT_DIR)/6_final.odb)
	rm -rf $(R14_DIR)/equiv/6_final
	$(MAKE) equiv DESIGN_JSON=$(R14_DESIGN_JSON) SYNTH_DIR=$(R14_SYNTH_DIR) EQUIV_DIR=$(R14_DIR)/equiv \
		EQUIV_LAYOUT_DIR=$(R14_LAYOUT_DIR) EQUIV_LAYOUT_PREREQ= EQUIV_LAYOUT_STAGES=6_final

# The layers whose shapes differ from 1.3's GDS, and the via cells whose
# placements do: routing may change M2 to M7 and V1 to V6 alone, and the
# placements of cells and fillers none.
R14_LAYERS = 20/0 30/0 40/0 50/0 60/0 70/0 VIA_VIA12 VIA_VIA23 VIA_VIA34 VIA_VIA45 VIA_VIA56 VIA_VIA67
layer_diff = $(GDS_PYTHON) scripts/layer_diff.py $(R13_LAYOUT_DIR)/6_final.gds $(R14_LAYOUT_DIR)/6_final.gds \
	--names $(PLATFORM_DIR)/KLayout/asap7.lyp --only $(1)
.PHONY: release14-layers layer-diff-case
release14-layers:
	@$(call require,$(R13_LAYOUT_DIR)/6_final.gds $(R14_LAYOUT_DIR)/6_final.gds)
	$(call layer_diff,$(R14_LAYERS)) > $(R14_LAYOUT_DIR)/layers.rpt; status=$$?; cat $(R14_LAYOUT_DIR)/layers.rpt; \
		exit $$status

# The comparison must fail when M2 and V1 may not change.
layer-diff-case:
	@$(call require,$(R13_LAYOUT_DIR)/6_final.gds $(R14_LAYOUT_DIR)/6_final.gds)
	! $(call layer_diff,$(filter-out 20/0 VIA_VIA12,$(R14_LAYERS))) > $(R14_LAYOUT_DIR)/layers_case.log 2>&1
	grep '^FAIL' $(R14_LAYOUT_DIR)/layers_case.log
	grep -q '^FAIL layer diff: layer 20/0 (M2) differs' $(R14_LAYOUT_DIR)/layers_case.log

# the layout picture of release 1.4, and crops of the ECO with the spares
# that it took and the base cells whose pins moved marked
.PHONY: release14-picture
R14_PICTURE_PHASE = spare_c32_(or2|and3|aoi21)_1|u_phase_ctrl\._(1658|2203|1717)_
R14_PICTURE_INTAKE = spare_c(15_nand2|15_buf|01_or2)_1|u_intake\._403_
release14-picture:
	@$(call require,$(R14_LAYOUT_DIR)/6_final.def $(R14_LAYOUT_DIR)/6_final.gds)
	LAYOUT_DIR=$(R14_LAYOUT_DIR) LAYOUT_PICTURE=doc/layout_1_4.png QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit \
		-no_splash -log $(R14_LAYOUT_DIR)/picture.log flow/report.tcl
	$(GDS_PYTHON) scripts/eco_picture.py $(R14_LAYOUT_DIR)/6_final.gds doc/eco2_phase.png \
		--def $(R14_LAYOUT_DIR)/6_final.def --lef $(SC_LEFS) --layers $(PLATFORM_DIR)/KLayout/asap7.lyp \
		--match '$(R14_PICTURE_PHASE)' --width 700 --show 7/0 --before $(R13_LAYOUT_DIR)/6_final.gds
	$(GDS_PYTHON) scripts/eco_picture.py $(R14_LAYOUT_DIR)/6_final.gds doc/eco2_intake.png \
		--def $(R14_LAYOUT_DIR)/6_final.def --lef $(SC_LEFS) --layers $(PLATFORM_DIR)/KLayout/asap7.lyp \
		--match '$(R14_PICTURE_INTAKE)' --width 1200 --show 7/0 --before $(R13_LAYOUT_DIR)/6_final.gds
