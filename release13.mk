# Release 1.3 is release 1.2's routed layout with spare cells for metal-only
# ECOs in its free sites. No cell of 1.2 moves. The spare plan
# (flow/release13/spares.txt) is placed by scripts/spare_plan.py, inserted
# and tied by flow/release13/spares.tcl, and finished by the finishing stage
# of 1.0 with 1.2's settings.
R13_DIR ?= build/release13
R13_LAYOUT_DIR = $(R13_DIR)/layout
R13_TABLE = flow/release13/spares.txt
R13_BASE = $(R12_LAYOUT_DIR)/6_final
R13_EDITS = $(R13_LAYOUT_DIR)/spare_edits.txt
R13_LIBERTY = $(filter %_LVT_TT_nldm_220123.lib %_LVT_TT_nldm_220122.lib.gz %_LVT_TT_nldm_211120.lib.gz,$(TYPICAL_LIB_FILES))
R13_ENV = LAYOUT_DIR=$(R13_LAYOUT_DIR) FLOW_SETTINGS=$(R12_SETTINGS) FLOW_HOOKS=$(R12_HOOKS)
spare_check = $(PYTHON) scripts/check_spares.py $(1) --table $(R13_TABLE) --lef $(SC_LEFS)

.PHONY: release13 release13-spares release13-port-check release13-picture spare-check spare-check-case

# the plan's sites and ties on 1.2's final layout, made again when the plan,
# its script or the base's content changes
$(R13_LAYOUT_DIR)/plan.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(R13_TABLE) scripts/spare_plan.py $(R13_BASE).def > $@.$$$$; \
		if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(R13_EDITS): $(R13_LAYOUT_DIR)/plan.sum
	$(PYTHON) scripts/spare_plan.py $(R13_BASE).def --table $(R13_TABLE) --lef $(SC_LEFS) \
		--liberty $(R13_LIBERTY) --report $(R13_LAYOUT_DIR)/spare_plan.rpt --edits $@

$(R13_LAYOUT_DIR)/spares.sum: $(R13_EDITS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(LAYOUT_LATE) $(R12_SETTINGS) flow/release13/spares.tcl $(wildcard $(R12_HOOKS)/layout_spares.tcl) \
		$(R13_EDITS) > $@.$$$$; \
		if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(R13_LAYOUT_DIR)/5_3_eco.odb: override THREADS = $(ROUTE_THREADS)
$(R13_LAYOUT_DIR)/5_3_eco.odb: $(R13_LAYOUT_DIR)/spares.sum $(R13_BASE).odb
	$(R13_ENV) SPARE_BASE=$(R13_BASE).odb SPARE_EDITS=$(R13_EDITS) \
		$(LAYOUT) -log $(R13_LAYOUT_DIR)/5_3_spares.log flow/release13/spares.tcl

$(R13_LAYOUT_DIR)/finish.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(LAYOUT_LATE) $(R12_SETTINGS) flow/finish.tcl $(wildcard $(R12_HOOKS)/layout_finish.tcl) > $@.$$$$; \
		if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(R13_LAYOUT_DIR)/6_final.odb: override THREADS = $(ROUTE_THREADS)
$(R13_LAYOUT_DIR)/6_final.odb: $(R13_LAYOUT_DIR)/finish.sum $(R13_LAYOUT_DIR)/5_3_eco.odb
	$(R13_ENV) $(LAYOUT) -log $(R13_LAYOUT_DIR)/6_final.log flow/finish.tcl

$(R13_LAYOUT_DIR)/6_final.def $(R13_LAYOUT_DIR)/6_final.v $(R13_LAYOUT_DIR)/6_final.spef: $(R13_LAYOUT_DIR)/6_final.odb ;

$(R13_LAYOUT_DIR)/6_final.gds: $(LAYOUT_DIR)/gds.sum $(R13_LAYOUT_DIR)/6_final.def
	$(GDS_PYTHON) flow/gds.py $(R13_LAYOUT_DIR)/6_final.def $@ --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --cells $(CELL_GDS) --allow-empty '^fake' \
		> $(R13_LAYOUT_DIR)/6_final_gds.log || (cat $(R13_LAYOUT_DIR)/6_final_gds.log; exit 1)

# the spares alone, on a 1.2 layout that stands
release13-spares: $(R13_LAYOUT_DIR)/6_final.gds
	$(call spare_check,$(R13_LAYOUT_DIR)/6_final.def)

# the whole of 1.3: 1.2's layout, the spares, their check and the ports a
# corner a session
release13: release12
	$(MAKE) release13-spares
	$(MAKE) release13-port-check

# the count by kind and the distance rule on the final layout
spare-check:
	@$(call require,$(R13_LAYOUT_DIR)/6_final.def)
	$(call spare_check,$(R13_LAYOUT_DIR)/6_final.def) > $(R13_LAYOUT_DIR)/spare_check.rpt; status=$$?; \
		cat $(R13_LAYOUT_DIR)/spare_check.rpt; exit $$status

# The check must fail on release 1.2's layout, which has no spares.
spare-check-case:
	@$(call require,$(R12_LAYOUT_DIR)/6_final.def)
	mkdir -p $(R13_DIR)
	! $(call spare_check,$(R12_LAYOUT_DIR)/6_final.def) > $(R13_DIR)/spare_check_case.log 2>&1
	grep -q '^FAIL spares: no spare cluster' $(R13_DIR)/spare_check_case.log
	cat $(R13_DIR)/spare_check_case.log

# The clock leaf rule must fail on release 1.4's layout, whose spare
# registers are tied and whose clusters were placed after the clock tree
# without regard to its leaves. The other rules hold there with 1.4's spare
# list, so every FAIL line must be the leaf rule's.
.PHONY: spare-leaf-case
spare-leaf-case:
	@$(call require,$(R14_LAYOUT_DIR)/6_final.def $(R14_SPARE_LIST))
	! $(call spare_check,$(R14_LAYOUT_DIR)/6_final.def) --list $(R14_SPARE_LIST) --clock-leaves clk \
		--sdc constraints/func.sdc > $(R14_SPARES_DIR)/leaf_case.log 2>&1
	grep '^FAIL' $(R14_SPARES_DIR)/leaf_case.log
	grep -q '^FAIL spares: cluster [0-9]* lies .* um from the nearest free-running clk leaf' \
		$(R14_SPARES_DIR)/leaf_case.log
	! grep '^FAIL' $(R14_SPARES_DIR)/leaf_case.log | grep -v 'from the nearest free-running clk leaf'

release13-port-check:
	@$(call require,$(R13_LAYOUT_DIR)/6_final.odb $(R13_LAYOUT_DIR)/6_final.spef)
	pids=; for corner in slow fast; do \
		FLOW_SETTINGS=$(R12_SETTINGS) PORT_CHECK_CORNER=$$corner PORT_CHECK_DB=$(R13_LAYOUT_DIR)/6_final.odb \
		PORT_CHECK_SPEF=$(R13_LAYOUT_DIR)/6_final.spef PORT_CHECK_OUT=$(R13_LAYOUT_DIR)/port_check_$$corner.txt \
		LAYOUT_DIR=$(R13_LAYOUT_DIR) $(LAYOUT) -log $(R13_LAYOUT_DIR)/port_check_$$corner.log \
		flow/release12/port_check.tcl > /dev/null & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	test $$status -eq 0 || { tail -20 $(R13_LAYOUT_DIR)/port_check_slow.log $(R13_LAYOUT_DIR)/port_check_fast.log; exit 1; }
	$(PYTHON) scripts/port_check.py $(R13_LAYOUT_DIR)/port_check_slow.txt $(R13_LAYOUT_DIR)/port_check_fast.txt \
		--settings $(R12_SETTINGS)

# The 1.3 netlists against the patched RTL: the final one, with its spares.
# The synthesized and placed netlists are 1.2's.
.PHONY: release13-equiv
release13-equiv: release13
	rm -rf $(R13_DIR)/equiv/6_final
	$(MAKE) equiv DESIGN_JSON=$(ECO_DESIGN_JSON) SYNTH_DIR=$(ECO_SYNTH_DIR) EQUIV_DIR=$(R13_DIR)/equiv \
		EQUIV_LAYOUT_DIR=$(R13_LAYOUT_DIR) EQUIV_LAYOUT_PREREQ= EQUIV_LAYOUT_STAGES=6_final

# the layout picture of release 1.3 with its spares marked
release13-picture:
	@$(call require,$(R13_LAYOUT_DIR)/6_final.def)
	LAYOUT_DIR=$(R13_LAYOUT_DIR) LAYOUT_PICTURE=doc/layout_1_3.png QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit \
		-no_splash -log $(R13_LAYOUT_DIR)/picture.log flow/report.tcl

# The spare list that the hand-off carries for a later metal-only fix: every
# spare with its place, state and nets, and the free-running clock leaves
# near each cluster with their arrivals, a corner a session. SPARES_USED
# names the spares that a fix of the release took.
SPARE_LIST = $(HANDOFF_DIR)/$(DESIGN_NAME)_spares.txt
.PHONY: handoff-spares
handoff-spares:
	@$(call require,$(FINAL_DIR)/6_final.odb $(FINAL_DIR)/6_final.spef $(FINAL_DIR)/6_final.def)
	mkdir -p $(HANDOFF_DIR)/logs
	for corner in SS FF; do \
		SPARE_LIBS="$(call corner_libs,$${corner}) $(MACRO_LIB_FILES)" SPARE_DB=$(FINAL_DIR)/6_final.odb \
		SPARE_SPEF=$(FINAL_DIR)/6_final.spef SPARE_CORNER=$$corner SPARE_OUT=$(HANDOFF_DIR)/spare_leaves_$$corner.txt \
		$(LAYOUT) -log $(HANDOFF_DIR)/logs/spare_leaves_$$corner.log scripts/spare_leaves.tcl > /dev/null \
			|| { tail -20 $(HANDOFF_DIR)/logs/spare_leaves_$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/spare_list.py $(FINAL_DIR)/6_final.def --slow $(HANDOFF_DIR)/spare_leaves_SS.txt \
		--fast $(HANDOFF_DIR)/spare_leaves_FF.txt --out $(SPARE_LIST) $(if $(SPARES_USED),--used $(SPARES_USED))
