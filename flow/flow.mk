PLACE_THREADS ?= 4
OPENROAD ?= openroad
FLOORPLAN_CASE = tests/cases/floorplan_bad.def

# A stage reruns when the content of its scripts, settings or netlist
# changes. The sum file is rewritten only then, because a fresh checkout
# gives every file a new date. The new sum goes to a file named after the
# shell's process, so that makes that run side by side never share it.
define content_sum
$(LAYOUT_DIR)/$(1).sum: $(3) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) $(3) > $$@.$$$$$$$$; \
		if cmp -s $$@.$$$$$$$$ $$@; then rm $$@.$$$$$$$$; else mv $$@.$$$$$$$$ $$@; fi
endef

# A later release's layout runs these stages with settings, hooks, data and
# stage scripts of its own (release12.mk); release 1.0's take none. A stage
# script may be followed by the files that it sources.
FLOW_SETTINGS ?=
FLOW_HOOKS ?=
FLOW_DATA ?=
CTS_SCRIPT ?= flow/cts.tcl
TIMING_ECO_SCRIPT ?= flow/eco.tcl
CTS_INPUT ?= 4_1_stitch
FINISH_INPUT ?= 5_3_eco
export FLOW_SETTINGS FLOW_HOOKS FINISH_INPUT
hooks = $(wildcard tools/layout_$(1).tcl $(if $(FLOW_HOOKS),$(FLOW_HOOKS)/layout_$(1).tcl))

LAYOUT_COMMON = flow/config.tcl flow/setup.tcl $(FLOW_SETTINGS) $(FLOW_DATA) $(wildcard constraints/*.sdc) $(call hooks,setup)

$(eval $(call content_sum,floorplan,$(LAYOUT_COMMON) flow/floorplan.tcl flow/pin_table.tcl $(call hooks,floorplan),$(SYNTH_NETLIST)))
$(eval $(call content_sum,pdn,$(LAYOUT_COMMON) flow/pdn.tcl $(call hooks,pdn)))
$(eval $(call content_sum,ir_early,$(LAYOUT_COMMON) flow/ir_early.tcl))
$(eval $(call content_sum,scan,$(LAYOUT_COMMON) flow/scan_swap.tcl $(call hooks,scan)))
$(eval $(call content_sum,place,$(LAYOUT_COMMON) flow/place.tcl $(call hooks,place)))

$(LAYOUT_DIR)/2_1_floorplan.odb: $(LAYOUT_DIR)/floorplan.sum
	$(LAYOUT) -log $(LAYOUT_DIR)/2_1_floorplan.log flow/floorplan.tcl

$(LAYOUT_DIR)/2_2_pdn.odb: $(LAYOUT_DIR)/pdn.sum $(LAYOUT_DIR)/2_1_floorplan.odb
	$(LAYOUT) -log $(LAYOUT_DIR)/2_2_pdn.log flow/pdn.tcl

$(LAYOUT_DIR)/ir_early.rpt: $(LAYOUT_DIR)/ir_early.sum $(LAYOUT_DIR)/2_2_pdn.odb
	$(LAYOUT) -log $(LAYOUT_DIR)/ir_early.log flow/ir_early.tcl

$(LAYOUT_DIR)/3_1_scan.odb: $(LAYOUT_DIR)/scan.sum $(LAYOUT_DIR)/2_2_pdn.odb
	$(LAYOUT) -log $(LAYOUT_DIR)/3_1_scan.log flow/scan_swap.tcl

$(LAYOUT_DIR)/3_place.odb: THREADS = $(PLACE_THREADS)
$(LAYOUT_DIR)/3_place.odb: $(LAYOUT_DIR)/place.sum $(LAYOUT_DIR)/3_1_scan.odb
	$(LAYOUT) -log $(LAYOUT_DIR)/3_place.log flow/place.tcl

$(LAYOUT_DIR)/3_place.def: $(LAYOUT_DIR)/3_place.odb ;

doc/layout.png: $(LAYOUT_DIR)/6_final.def flow/report.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -log $(LAYOUT_DIR)/picture.log flow/report.tcl

.PHONY: floorplan pdn ir-early scan place layout-picture check-floorplan check-floorplan-case FORCE

floorplan: $(LAYOUT_DIR)/2_1_floorplan.odb
pdn: $(LAYOUT_DIR)/2_2_pdn.odb
ir-early: $(LAYOUT_DIR)/ir_early.rpt
	cat $<
scan: $(LAYOUT_DIR)/3_1_scan.odb
place: $(LAYOUT_DIR)/3_place.def
layout-picture: doc/layout.png

check-floorplan: $(LAYOUT_DIR)/3_place.def
	$(PYTHON) scripts/check_floorplan.py $(LAYOUT_DIR)/3_place.def

# The bad case must fail each of these checks, and nothing else may stop the script.
CASE_FAULTS = outline utilization macros keep-outs pins "port registers" "scan flops" "scan enable" chains layers

check-floorplan-case:
	mkdir -p $(LAYOUT_DIR)
	$(PYTHON) scripts/check_floorplan.py $(FLOORPLAN_CASE) > $(LAYOUT_DIR)/floorplan_case.log; test $$? -eq 1
	cat $(LAYOUT_DIR)/floorplan_case.log
	for fault in $(CASE_FAULTS); do \
		grep -q "^FAIL $$fault:" $(LAYOUT_DIR)/floorplan_case.log || { echo "the case passed $$fault"; exit 1; }; \
	done

# Stages from the scan chains on. Clock tree, repair and routing run on a
# fixed thread count, so that a run can be repeated.
ROUTE_THREADS = 8
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
LAYOUT_LATE = $(LAYOUT_COMMON) flow/scenes.tcl
CELL_GDS = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

$(eval $(call content_sum,stitch,$(LAYOUT_COMMON) flow/stitch.tcl $(call hooks,stitch)))
$(eval $(call content_sum,cts,$(LAYOUT_LATE) $(CTS_SCRIPT) flow/scan_order.tcl $(call hooks,cts)))
$(eval $(call content_sum,grt,$(LAYOUT_LATE) flow/route.tcl $(call hooks,route)))
$(eval $(call content_sum,route,$(LAYOUT_LATE) flow/route.tcl $(call hooks,route) $(call hooks,routed)))
$(eval $(call content_sum,eco,$(LAYOUT_LATE) $(TIMING_ECO_SCRIPT) $(call hooks,eco) $(call hooks,power_recovery)))
$(eval $(call content_sum,finish,$(LAYOUT_LATE) flow/finish.tcl $(call hooks,finish)))
$(eval $(call content_sum,gds,flow/gds.py))

$(LAYOUT_DIR)/4_1_stitch.odb: $(LAYOUT_DIR)/stitch.sum $(LAYOUT_DIR)/3_place.odb
	$(LAYOUT) -log $(LAYOUT_DIR)/4_1_stitch.log flow/stitch.tcl

$(LAYOUT_DIR)/4_1_stitch.def doc/scan_chains.rst: $(LAYOUT_DIR)/4_1_stitch.odb ;

$(LAYOUT_DIR)/4_2_cts.odb: override THREADS = $(ROUTE_THREADS)
$(LAYOUT_DIR)/4_2_cts.odb: $(LAYOUT_DIR)/cts.sum $(LAYOUT_DIR)/$(CTS_INPUT).odb
	$(LAYOUT) -log $(LAYOUT_DIR)/4_2_cts.log $(firstword $(CTS_SCRIPT))

$(LAYOUT_DIR)/5_1_grt.odb: override THREADS = $(ROUTE_THREADS)
$(LAYOUT_DIR)/5_1_grt.odb: $(LAYOUT_DIR)/grt.sum $(LAYOUT_DIR)/4_2_cts.odb
	ROUTE_STEP=global $(LAYOUT) -log $(LAYOUT_DIR)/5_1_grt.log flow/route.tcl

$(LAYOUT_DIR)/5_2_route.odb: override THREADS = $(ROUTE_THREADS)
$(LAYOUT_DIR)/5_2_route.odb: $(LAYOUT_DIR)/route.sum $(LAYOUT_DIR)/5_1_grt.odb
	ROUTE_STEP=detailed $(LAYOUT) -log $(LAYOUT_DIR)/5_2_route.log flow/route.tcl

$(LAYOUT_DIR)/5_3_eco.odb: override THREADS = $(ROUTE_THREADS)
$(LAYOUT_DIR)/5_3_eco.odb: $(LAYOUT_DIR)/eco.sum $(LAYOUT_DIR)/5_2_route.odb
	$(LAYOUT) -log $(LAYOUT_DIR)/5_3_eco.log $(firstword $(TIMING_ECO_SCRIPT))

$(LAYOUT_DIR)/6_final.odb: override THREADS = $(ROUTE_THREADS)
$(LAYOUT_DIR)/6_final.odb: $(LAYOUT_DIR)/finish.sum $(LAYOUT_DIR)/$(FINISH_INPUT).odb
	$(LAYOUT) -log $(LAYOUT_DIR)/6_final.log flow/finish.tcl

$(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.v: $(LAYOUT_DIR)/6_final.odb ;

# The memories have no layout of their own, so sign-off takes them as
# black boxes.
$(LAYOUT_DIR)/6_final.gds: $(LAYOUT_DIR)/gds.sum $(LAYOUT_DIR)/6_final.def
	$(GDS_PYTHON) flow/gds.py $(LAYOUT_DIR)/6_final.def $@ --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --cells $(CELL_GDS) --allow-empty '^fake' \
		> $(LAYOUT_DIR)/6_final_gds.log || (cat $(LAYOUT_DIR)/6_final_gds.log; exit 1)

.PHONY: stitch cts grt route timing-eco finish gds

stitch: $(LAYOUT_DIR)/4_1_stitch.odb
cts: $(LAYOUT_DIR)/4_2_cts.odb
grt: $(LAYOUT_DIR)/5_1_grt.odb
route: $(LAYOUT_DIR)/5_2_route.odb
timing-eco: $(LAYOUT_DIR)/5_3_eco.odb
finish: $(LAYOUT_DIR)/6_final.def
gds: $(LAYOUT_DIR)/6_final.gds

# hold buffers of a stage by the class of the endpoints they serve, and by
# the earlier stage that added them where HOLD_EARLY_STAGES names those
HOLD_STAGE ?= 6_final
HOLD_EARLY_STAGES ?=
.PHONY: hold-buffers
hold-buffers:
	for stage in $(HOLD_EARLY_STAGES); do \
		ARRIVALS_DB=$(LAYOUT_DIR)/$$stage.odb ARRIVALS_NAMES_OUT=$(LAYOUT_DIR)/$${stage}_hold_names.txt \
		$(LAYOUT) -log $(LAYOUT_DIR)/$${stage}_hold_names.log scripts/hold_arrivals.tcl > /dev/null \
			|| { tail -5 $(LAYOUT_DIR)/$${stage}_hold_names.log; exit 1; }; \
	done
	HOLD_DB=$(LAYOUT_DIR)/$(HOLD_STAGE).odb HOLD_OUT=$(LAYOUT_DIR)/$(HOLD_STAGE)_hold_buffers.rpt \
	$(if $(HOLD_EARLY_STAGES),HOLD_STAGE_NAMES="$(foreach stage,$(HOLD_EARLY_STAGES),$(stage) $(LAYOUT_DIR)/$(stage)_hold_names.txt)") \
		$(LAYOUT) -log $(LAYOUT_DIR)/$(HOLD_STAGE)_hold_buffers.log scripts/hold_buffers.tcl
	cat $(LAYOUT_DIR)/$(HOLD_STAGE)_hold_buffers.rpt
