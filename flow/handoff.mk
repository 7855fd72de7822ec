HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS = slow fast
HANDOFF_MODES = func shift capture mbist
HANDOFF_INPUTS = $(FINAL_DIR)/6_final.odb $(FINAL_DIR)/6_final.def $(FINAL_DIR)/6_final.gds
HANDOFF_CASE = tests/cases/handoff_model_fault.sed
export HANDOFF_DIR

.PHONY: handoff handoff-models handoff-views handoff-check handoff-case

# The views are read from the final layout of the current release as it
# stands. It is checked for
# but never named as a prerequisite, since make would then rebuild the layout
# stages.
handoff:
	$(MAKE) handoff-models
	$(MAKE) handoff-views

handoff-models handoff-views handoff-check: override THREADS = $(HANDOFF_THREADS)
handoff-models handoff-views handoff-check: LAYOUT_DIR = $(FINAL_DIR)

# Parasitics and a timing model for each corner, each corner in a session of
# its own. The models read a copy of the constraints without driving cells,
# whose delay would otherwise be counted into every arc from the clock pins.
handoff-models:
	@$(call require,$(FINAL_DIR)/6_final.odb)
	mkdir -p $(HANDOFF_DIR)/logs $(HANDOFF_DIR)/model_sdc
	cp constraints/*.sdc $(HANDOFF_DIR)/model_sdc/
	sed -i '/^ *set_driving_cell /d' $(HANDOFF_DIR)/model_sdc/*.sdc
	@! grep -l set_driving_cell $(HANDOFF_DIR)/model_sdc/*.sdc || { echo "FAIL handoff-models: driving cells left"; exit 1; }
	for corner in $(HANDOFF_CORNERS); do \
		HANDOFF_CORNER=$$corner $(LAYOUT) -log $(HANDOFF_DIR)/logs/model_$$corner.log flow/handoff_model.tcl || exit 1; \
	done

# copies of the routed layout, the netlists, the abstract and the constraints
# of every mode as they apply to the final netlist
handoff-views:
	@$(call require,$(HANDOFF_INPUTS) $(HANDOFF_DIR)/$(DESIGN_NAME)_slow.spef)
	mkdir -p $(HANDOFF_DIR)/logs
	cp $(FINAL_DIR)/6_final.odb $(HANDOFF_DIR)/$(DESIGN_NAME).odb
	cp $(FINAL_DIR)/6_final.def $(HANDOFF_DIR)/$(DESIGN_NAME).def
	cp $(FINAL_DIR)/6_final.gds $(HANDOFF_DIR)/$(DESIGN_NAME).gds
	$(LAYOUT) -log $(HANDOFF_DIR)/logs/views.log flow/handoff.tcl
	$(PYTHON) scripts/handoff_abstract.py $(HANDOFF_DIR)/$(DESIGN_NAME)_raw.lef $(HANDOFF_DIR)/$(DESIGN_NAME).lef --tech $(TECH_LEF)
	for mode in $(HANDOFF_MODES); do \
		HANDOFF_MODE=$$mode $(LAYOUT) -log $(HANDOFF_DIR)/logs/sdc_$$mode.log flow/handoff_sdc.tcl || exit 1; \
	done
	ls -l $(HANDOFF_DIR)

# Read-back: the abstract and the models under a top built from the final
# netlist, then the models' port timing against the extracted layout's at
# each corner. The top takes the block's constraints less its environment.
handoff-check:
	@$(call require,$(HANDOFF_DIR)/$(DESIGN_NAME).lef $(HANDOFF_DIR)/$(DESIGN_NAME).v \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).lib $(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).spef))
	mkdir -p $(HANDOFF_DIR)/check
	sed '/environment.sdc/d' $(HANDOFF_DIR)/model_sdc/func.sdc > $(HANDOFF_DIR)/model_sdc/wrapper.sdc
	$(PYTHON) scripts/handoff_compare.py wrapper $(HANDOFF_DIR)/$(DESIGN_NAME).v $(HANDOFF_DIR)/check/wrapper.v
	$(LAYOUT) -log $(HANDOFF_DIR)/check/wrapper.log flow/handoff_wrapper.tcl
	for corner in $(HANDOFF_CORNERS); do \
		HANDOFF_CORNER=$$corner $(LAYOUT) -log $(HANDOFF_DIR)/check/timing_$$corner.log flow/handoff_timing.tcl || exit 1; \
	done
	$(PYTHON) scripts/handoff_compare.py pins --netlist $(HANDOFF_DIR)/$(DESIGN_NAME).v --lef $(HANDOFF_DIR)/$(DESIGN_NAME).lef \
		--liberty $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).lib) \
		--wrapper $(HANDOFF_DIR)/check/wrapper.figures
	status=0; for corner in $(HANDOFF_CORNERS); do \
		$(PYTHON) scripts/handoff_compare.py timing $(HANDOFF_DIR)/$(DESIGN_NAME)_$$corner.lib \
			$(HANDOFF_DIR)/check/timing_$$corner.figures || status=1; \
	done; exit $$status

# A model with one setup value raised must fail the comparison.
handoff-case:
	@$(call require,$(HANDOFF_DIR)/$(DESIGN_NAME)_slow.lib $(HANDOFF_DIR)/check/timing_slow.figures)
	sed -f $(HANDOFF_CASE) $(HANDOFF_DIR)/$(DESIGN_NAME)_slow.lib > $(HANDOFF_DIR)/check/fault.lib
	! cmp -s $(HANDOFF_DIR)/$(DESIGN_NAME)_slow.lib $(HANDOFF_DIR)/check/fault.lib
	$(PYTHON) scripts/handoff_compare.py timing $(HANDOFF_DIR)/check/fault.lib $(HANDOFF_DIR)/check/timing_slow.figures \
		> $(HANDOFF_DIR)/check/case.log; test $$? -eq 1
	cat $(HANDOFF_DIR)/check/case.log
	grep -q '^FAIL evt_valid .* setup  rise' $(HANDOFF_DIR)/check/case.log

# A probe of one input port's setup in the models against the layout
# (flow/handoff_probe.tcl), in sessions of one corner: the layout's worst ends
# from the port as the read-back times them, then without the block's
# derates and without its case analysis, and the model written again with
# every end from the port but the worst falling one cut by a false path, with
# that one cut too, and with no cut but that end's setup check taken out, each
# compared as the read-back compares. It prints what it finds and checks
# nothing; it fails only where a session or the comparison does not run.
PROBE_PORT ?= eg_tready
PROBE_CORNER ?= slow
.PHONY: handoff-probe
handoff-probe: override THREADS = $(HANDOFF_THREADS)
handoff-probe: LAYOUT_DIR = $(FINAL_DIR)
handoff-probe:
	@$(call require,$(FINAL_DIR)/6_final.odb $(HANDOFF_DIR)/$(DESIGN_NAME)_$(PROBE_CORNER).spef \
		$(HANDOFF_DIR)/model_sdc/func.sdc $(HANDOFF_DIR)/check/timing_$(PROBE_CORNER).figures)
	for variant in ends noderate nocase model; do \
		HANDOFF_CORNER=$(PROBE_CORNER) PROBE_PORT=$(PROBE_PORT) PROBE_VARIANT=$$variant \
			$(LAYOUT) -log $(HANDOFF_DIR)/check/probe_$$variant.log flow/handoff_probe.tcl || exit 1; \
	done
	for model in probe probe_all probe_disabled; do \
		$(PYTHON) scripts/handoff_compare.py timing $(HANDOFF_DIR)/check/$${model}_$(PROBE_CORNER).lib \
			$(HANDOFF_DIR)/check/timing_$(PROBE_CORNER).figures > $(HANDOFF_DIR)/check/$${model}_compare.log; \
		grep -q '^[0-9]* figures, ' $(HANDOFF_DIR)/check/$${model}_compare.log || exit 1; \
		echo "$$model:"; grep -E ' $(PROBE_PORT) |^[0-9]* figures' $(HANDOFF_DIR)/check/$${model}_compare.log; \
	done
