PLACE_THREADS ?= 4
OPENROAD ?= openroad
FLOORPLAN_CASE = tests/cases/floorplan_bad.def

# A stage reruns when the content of its scripts, settings or netlist
# changes. The sum file is rewritten only then, because a fresh checkout
# gives every file a new date.
define content_sum
$(LAYOUT_DIR)/$(1).sum: $(3) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

LAYOUT_COMMON = flow/config.tcl flow/setup.tcl $(wildcard constraints/*.sdc) $(wildcard tools/layout_setup.tcl)

$(eval $(call content_sum,floorplan,$(LAYOUT_COMMON) flow/floorplan.tcl $(wildcard tools/layout_floorplan.tcl),$(SYNTH_NETLIST)))
$(eval $(call content_sum,pdn,$(LAYOUT_COMMON) flow/pdn.tcl $(wildcard tools/layout_pdn.tcl)))
$(eval $(call content_sum,ir_early,$(LAYOUT_COMMON) flow/ir_early.tcl))
$(eval $(call content_sum,scan,$(LAYOUT_COMMON) flow/scan_swap.tcl $(wildcard tools/layout_scan.tcl)))
$(eval $(call content_sum,place,$(LAYOUT_COMMON) flow/place.tcl $(wildcard tools/layout_place.tcl)))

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

$(LAYOUT_DIR)/3_place.def: $(LAYOUT_DIR)/3_place.odb

doc/layout.png: $(LAYOUT_DIR)/3_place.def flow/report.tcl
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
