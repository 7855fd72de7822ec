# Mutant draw 105 against the phase controller of the current release, two
# slices, with registers free (not paired one to one) from a reset of one
# cycle (mutants.mk). The reference is the controller without its assertions;
# the netlist is synthesis of the mutant. The case runs release 1.0's
# controller, where the mutant must differ (exit 1).
MUTANT_LIBS = $(foreach lib,$(SLOW_LIB_FILES),$(if $(findstring _RVT_,$(notdir $(lib))),$(lib)))
MUTANT_PARAMETERS = -G SLICES=2

.PHONY: mutant-105 mutant-105-case

# $(1) folder, $(2) source of the controller, $(3) exit status that passes
define mutant_105
	$(call mutant_copy,$(1),$(2),fme_phase_ctrl,105)
	gatesyn ref --top fme_phase_ctrl $(MUTANT_PARAMETERS) $(addprefix --lib ,$(MUTANT_LIBS)) \
		--findings $(1)/ref.findings -o $(1)/ref.v rtl/fme_pkg.sv rtl/fme_sync.sv $(1)/good.sv > $(1)/ref.log 2>&1 \
		|| (cat $(1)/ref.log; exit 1)
	gatesyn --top fme_phase_ctrl $(MUTANT_PARAMETERS) $(addprefix --lib ,$(MUTANT_LIBS)) --same-polarity \
		-o $(1)/net.v rtl/fme_pkg.sv rtl/fme_sync.sv $(1)/mutant.sv > $(1)/net.log 2>&1 || (cat $(1)/net.log; exit 1)
	sed -e "s|@FOLDER@|$(call inside,$(1))|g" -e "s|@LIBRARIES@|$(call quoted,$(MUTANT_LIBS))|" \
		-e "s|@THREADS@|$(THREADS)|" tools/mutant_job.yaml > $(1)/job.yaml
	(cd "$$(realpath build)" && $(PROVE) --config $(call inside,$(1))/job.yaml) > $(1)/check.out 2>&1; \
		status=$$?; grep -h 'Verdict' $(1)/check.out; \
		test $$status -eq $(3) || { echo "$(1): exit status $$status, $(3) expected"; exit 1; }
endef

mutant-105: $(CURRENT_DESIGN_JSON)
	$(call mutant_105,$(MUTANT_DIR)/105/proof,$(dir $(CURRENT_DESIGN_JSON))rtl/fme_phase_ctrl.sv,0)

mutant-105-case:
	$(call mutant_105,$(MUTANT_DIR)/105/case,rtl/fme_phase_ctrl.sv,1)
