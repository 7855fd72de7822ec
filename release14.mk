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
