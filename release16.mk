# Release 1.6 mends four faults of release 1.4 and raises the rate of a
# replay that reads its log (Myeik-FME specification, section Release 1.6).
# The RTL and bench are the locked rtl/ and tb/ with 1.1's and 1.4's patches
# and 1.6's patches in eco/release16 after them, applied to a copy under
# build/release16/source. A second copy takes 1.6's bench patches alone, so
# that the new bench runs are seen to fail on release 1.4's RTL. 1.6 is laid
# out anew by release 1.5's flow, in 1.4's outline, ports, pins and pin order.
R16_DIR ?= build/release16
R16_SOURCE = $(R16_DIR)/source
R16_DESIGN_JSON = $(R16_SOURCE)/design.json
R16_RTL_PATCHES = $(sort $(wildcard eco/release16/rtl*.patch))
R16_BENCH_PATCHES = $(sort $(wildcard eco/release16/bench*.patch))
R16_PATCHES = $(R14_PATCHES) $(R16_RTL_PATCHES) $(R16_BENCH_PATCHES)
R16_OLD_SOURCE = $(R16_DIR)/source_1_4
R16_OLD_DESIGN_JSON = $(R16_OLD_SOURCE)/design.json
R16_SYNTH_DIR = $(R16_DIR)/synth
R16_SYNTH_NETLIST = $(R16_SYNTH_DIR)/$(DESIGN_NAME).v

.PHONY: release16-source release16-synth release16-bench release16-bench-old

# the patched copies, made again only when a source or patch changes; the
# layout's own make takes 1.6 as 1.5 and has these rules from release15.mk
ifneq ($(R15_DIR),$(R16_DIR))
$(R16_DIR)/source.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum design.json scripts/eco_source.py $(R16_PATCHES) $$(find rtl tb model -type f | sort) > $@.$$$$; \
		if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(R16_DESIGN_JSON): $(R16_DIR)/source.sum
	$(PYTHON) scripts/eco_source.py $(R16_SOURCE) $(R16_PATCHES)

endif

$(R16_OLD_DESIGN_JSON): $(R16_DIR)/source.sum
	$(PYTHON) scripts/eco_source.py $(R16_OLD_SOURCE) $(R14_PATCHES) $(R16_BENCH_PATCHES)

release16-source: $(R16_DESIGN_JSON) $(R16_OLD_DESIGN_JSON)

release16-synth: $(R16_DESIGN_JSON)
	$(MAKE) synth DESIGN_JSON=$(R16_DESIGN_JSON) SYNTH_DIR=$(R16_SYNTH_DIR)

# the bench on the patched copy, TEST as for make bench
release16-bench: $(R16_DESIGN_JSON)
	$(MAKE) bench DESIGN_JSON=$(R16_DESIGN_JSON) BENCH_DIR=$(R16_DIR)/bench

# the same bench on release 1.4's RTL
release16-bench-old: $(R16_OLD_DESIGN_JSON)
	$(MAKE) bench DESIGN_JSON=$(R16_OLD_DESIGN_JSON) BENCH_DIR=$(R16_DIR)/bench_1_4

# The layout of 1.6 is release 1.5's: the same stages, settings and hooks,
# run on 1.6's source in build/release16, with two stages more between hold
# buffer removal and the finishing stage: the event bus trim
# (flow/release16/ports.tcl) and the hold margin (flow/release16/margin.tcl). Every release15-* target serves 1.6 as release16-*, for
# example release16-spares or release16-power.
R16_LAYOUT_DIR = $(R16_DIR)/layout
R16_AS_R15 = R15_DIR=$(R16_DIR) R15_PATCHES="$(R16_PATCHES)" R15_PICTURE=doc/layout_1_6.png \
	R15_SETTINGS="$(R15_SETTINGS) flow/release16/settings.tcl" R15_PORT_TRIM=flow/release16/ports.tcl \
	R15_HOLD_MARGIN="flow/release16/margin.tcl flow/release16/hold_reading.tcl"

.PHONY: release16 release16-stage release16-activity release16-all release16-spares release16-port-check \
	release16-equiv release16-picture release16-hold-buffers release16-tree release16-power release16-projection

release16 release16-stage release16-activity release16-all release16-spares release16-port-check \
release16-equiv release16-picture release16-hold-buffers release16-tree release16-power release16-projection:
	$(MAKE) $(patsubst release16%,release15%,$@) $(R16_AS_R15)

# 1.6 keeps 1.4's outline, ports, pins and pin order, against the floorplan of
# 1.4's final layout in signoff/frozen (scripts/abstract_def.py), which this
# target writes again from that layout (make release14 builds it). The
# layout of 1.6 does not build 1.4's.
.PHONY: abstract-1-4
abstract-1-4:
	@$(call require,$(R14_LAYOUT_DIR)/6_final.def)
	$(PYTHON) scripts/abstract_def.py $(R14_LAYOUT_DIR)/6_final.def signoff/frozen/release_1_4.def \
		--name "release 1.4's final layout" --macro fakeram --macro fakeregfile
