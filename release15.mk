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
