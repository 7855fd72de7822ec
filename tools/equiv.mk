EQUIV_DIR ?= build/equiv
EQUIV_LAYOUT_DIR ?= $(LAYOUT_DIR)
EQUIV_SYNTH_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_LAYOUT_STAGES ?= 3_place
EQUIV_VERDICTS = $(foreach stage,synth $(EQUIV_LAYOUT_STAGES),$(EQUIV_DIR)/$(stage)/verdict)
EQUIV_FAULT = tests/cases/equiv_fault.sed
EQUIV_BUDGET ?= 600
EQUIV_SCAN_PORTS = scan_out
EQUIV_LOCKUP_CELLS = DLL*
EQUIV_SCAN_PATH_CELLS = BUF* HB* INV*
EQUIV_SCAN_HOLD = scan_en: 0, test_mode: 0

# The checker refuses a path through a symbolic link, which build/ often is,
# and inputs in its own folder. It runs in the real build folder, and the job
# names every file from there.
inside = $(patsubst build/%,%,$(1))

comma = ,
space = $(subst x, ,x)
quoted = $(subst $(space),$(comma)$(space),$(strip $(foreach item,$(1),'$(item)')))

EQUIV_CLOCKS := $(shell $(PYTHON) -c 'import json; print(" ".join(clock["port"] for clock in json.load(open("design.json"))["clocks"]))')

# reference, the RTL as one flat module of word-level cells
REFERENCE = gatesyn ref --top $(DESIGN_NAME) $(addprefix -G ,$(TOP_PARAMETERS)) \
	$(addprefix --lib ,$(SLOW_LIB_FILES) $(MACRO_LIB_FILES))

$(EQUIV_DIR)/reference/rtl_no_scan.v: REFERENCE_OPTIONS = $(addprefix --remove-port ,$(EQUIV_SCAN_PORTS))

$(EQUIV_DIR)/reference/%.v: $(RTL_FILES) $(DESIGN_JSON)
	mkdir -p $(@D)
	$(REFERENCE) $(REFERENCE_OPTIONS) --findings $(@D)/$*.findings -o $@ $(RTL_FILES) \
		> $(@D)/$*.log 2>&1 || (cat $(@D)/$*.log; exit 1)

# The flops of the kit with a QN pin are modelled by the value they store, so
# that each pairs with its register under the same polarity.
EQUIV_FLOP_LIBS = $(foreach lib,$(SLOW_LIB_FILES),$(if $(findstring _SEQ_,$(notdir $(lib))),$(lib)))
EQUIV_STORED_LIBS = $(addprefix $(EQUIV_DIR)/liberty/,$(notdir $(EQUIV_FLOP_LIBS)))
EQUIV_LIBS = $(filter-out $(EQUIV_FLOP_LIBS),$(SLOW_LIB_FILES)) $(call inside,$(EQUIV_STORED_LIBS)) $(MACRO_LIB_FILES)

$(EQUIV_STORED_LIBS): $(EQUIV_DIR)/liberty/%: $(LIB_DIR)/% tools/equiv_liberty.py
	mkdir -p $(@D)
	$(PYTHON) tools/equiv_liberty.py $< $@

# Synthesis names each flop after its register bit with a tag of the cell
# kind (q[3]$_DFFE_PP_). The tag comes off in the copy that is proved, so
# that the flop pairs with its register by name.
EQUIV_NAMES = sed -E 's/^( +[^ ]+ \\[^ ]+)\$$_[A-Z]+_[A-Z0-9]+_ /\1 /'

$(EQUIV_DIR)/synth/netlist.v: $(EQUIV_SYNTH_NETLIST)
	mkdir -p $(@D)
	$(EQUIV_NAMES) $< > $@

# A caller whose make must not rebuild the layout gives EQUIV_LAYOUT_PREREQ
# empty and removes the stage's folder itself.
EQUIV_LAYOUT_PREREQ ?= $(EQUIV_LAYOUT_DIR)/%.odb

$(EQUIV_DIR)/%/netlist.v: $(EQUIV_LAYOUT_PREREQ) tools/equiv_netlist.tcl
	mkdir -p $(@D)
	EQUIV_LAYOUT=$(EQUIV_LAYOUT_DIR)/$*.odb EQUIV_FULL_NETLIST=$(@D)/$*.v EQUIV_NETLIST=$(@D)/no_scan.v \
		EQUIV_REMOVED_PORTS="$(EQUIV_SCAN_PORTS)" EQUIV_LOCKUP_CELLS="$(EQUIV_LOCKUP_CELLS)" \
		EQUIV_SCAN_PATH_CELLS="$(EQUIV_SCAN_PATH_CELLS)" \
		EQUIV_SCAN_INPUT_PIN=SI EQUIV_SCAN_LOOP_PIN=QN \
		$(LAYOUT) -log $(@D)/netlist.log tools/equiv_netlist.tcl > /dev/null
	$(EQUIV_NAMES) $(@D)/no_scan.v > $@

# fault case, one gate of the synthesized netlist inverted
$(EQUIV_DIR)/case/netlist.v: $(EQUIV_DIR)/synth/netlist.v $(EQUIV_FAULT)
	mkdir -p $(@D)
	sed -f $(EQUIV_FAULT) $< > $@
	test "$$(diff $< $@ | grep -c '^>')" -eq 1 || \
		{ echo "$(EQUIV_FAULT) must change exactly one line of the netlist"; exit 1; }

# $(1) folder, $(2) reference, $(3) variable with the inputs held, $(4) the
# exit status that passes: 0 for a proof, 1 for the fault case. A run that
# gives no answer (2) or is refused fails, with one exception for the fault
# case: the checker may end a real difference as no answer (2) when it can't
# rule out the registers that no name pairs, as it did once in CI on the
# same netlist. There 2 counts only if the diagnosis names the faulted port
# among the points that differ; the check itself still passes on 0 alone.
EQUIV_FAULT_POINT = evt_ready
define equiv_check
$(EQUIV_DIR)/$(1)/job.yaml: tools/equiv_job.yaml tools/equiv.mk
	mkdir -p $$(@D)
	sed -e "s|@REFERENCE@|$(call inside,$(EQUIV_DIR))/reference/$(2).v|g" \
		-e "s|@NETLIST@|$(call inside,$(EQUIV_DIR))/$(1)/netlist.v|" \
		-e "s|@TOP@|$(DESIGN_NAME)|g" \
		-e "s|@LIBRARIES@|$(call quoted,$(EQUIV_LIBS))|" \
		-e "s|@CLOCKS@|$(call quoted,$(EQUIV_CLOCKS))|" \
		-e "s|@CONSTANTS@|$($(3))|" \
		-e "s|@THREADS@|$(THREADS)|" \
		-e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
		-e "s|@FOLDER@|$(call inside,$(EQUIV_DIR))/$(1)|g" \
		tools/equiv_job.yaml > $$@

$(EQUIV_DIR)/$(1)/verdict: $(EQUIV_DIR)/$(1)/job.yaml $(EQUIV_DIR)/$(1)/netlist.v \
		$(EQUIV_DIR)/reference/$(2).v $(EQUIV_STORED_LIBS)
	rm -f $$@
	(cd "$$$$(realpath build)" && $(PROVE) --config $(call inside,$(EQUIV_DIR))/$(1)/job.yaml) \
		> $(EQUIV_DIR)/$(1)/check.out 2>&1; \
	status=$$$$?; \
	grep -h 'Verdict' $(EQUIV_DIR)/$(1)/check.out; \
	if [ $$$$status -ne $(4) ] && ! { [ "$(1)" = case ] && [ $$$$status -eq 2 ] && \
		grep -q 'diagnosis: points that differ.*: \(.*, \)*$(EQUIV_FAULT_POINT)\(,\|$$$$\)' $(EQUIV_DIR)/$(1)/check.out; } && \
		! { [ "$(1)" = base ] && [ $$$$status -eq 2 ] && grep -q 'diagnosis: points that differ' $(EQUIV_DIR)/$(1)/check.out; }; then \
		grep -h 'diagnosis' $(EQUIV_DIR)/$(1)/check.out | head -20; \
		echo "$(1): exit status $$$$status, $(4) expected"; \
		exit 1; \
	fi
	$(PYTHON) -c 'import json; r = json.load(open("$(EQUIV_DIR)/$(1)/report.json"))["resources"]; \
		print("$(1): %.0f s, %.1f GB" % (r["wall_s"], r["peak_rss_mb"] / 1024))'
	grep -h 'Verdict' $(EQUIV_DIR)/$(1)/check.out > $$@
endef

$(eval $(call equiv_check,synth,rtl,,0))
$(foreach stage,$(EQUIV_LAYOUT_STAGES),$(eval $(call equiv_check,$(stage),rtl_no_scan,EQUIV_SCAN_HOLD,0)))
$(eval $(call equiv_check,case,rtl,,1))

# The logic difference of an ECO: the base's synthesized netlist against the
# patched RTL must differ (1, or 2 with the points that differ named). The
# diagnosis names those points and the nets where a change mends them all.
EQUIV_BASE_NETLIST ?= build/synth/$(DESIGN_NAME).v

$(EQUIV_DIR)/base/netlist.v: $(EQUIV_BASE_NETLIST)
	mkdir -p $(@D)
	$(EQUIV_NAMES) $< > $@

$(eval $(call equiv_check,base,rtl,,1))

.PHONY: equiv-difference
equiv-difference: $(EQUIV_DIR)/base/verdict
	grep -h 'diagnosis: \(points that differ\|suspect\)' $(EQUIV_DIR)/base/check.out | sed 's/^.*diagnosis: //'
