# Release 1.7 lets events go in at the stated rate through a replay that
# reads its log (Myeik-FME specification, section Release 1.7). The RTL and
# bench are 1.6's, with the patches in eco/release17 after 1.6's, applied to
# a copy under build/release17/source. A second copy takes 1.7's bench
# patches alone on 1.6's RTL, so that the new bench run is seen to fail
# there. 1.7 is laid out anew by 1.6's flow.
R17_DIR ?= build/release17
R17_SOURCE = $(R17_DIR)/source
R17_DESIGN_JSON = $(R17_SOURCE)/design.json
R17_RTL_PATCHES = $(sort $(wildcard eco/release17/rtl*.patch))
R17_BENCH_PATCHES = $(sort $(wildcard eco/release17/bench*.patch))
R17_PATCHES = $(R16_PATCHES) $(R17_RTL_PATCHES) $(R17_BENCH_PATCHES)
R17_OLD_SOURCE = $(R17_DIR)/source_1_6
R17_OLD_DESIGN_JSON = $(R17_OLD_SOURCE)/design.json
R17_SYNTH_DIR = $(R17_DIR)/synth

.PHONY: release17-source release17-synth release17-bench release17-bench-old release17-bench-cases

ifneq ($(R15_DIR),$(R17_DIR))
$(R17_DIR)/source.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum design.json scripts/eco_source.py $(R17_PATCHES) $$(find rtl tb model -type f | sort) > $@.$$$$; \
		if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(R17_DESIGN_JSON): $(R17_DIR)/source.sum
	$(PYTHON) scripts/eco_source.py $(R17_SOURCE) $(R17_PATCHES)

endif

$(R17_OLD_DESIGN_JSON): $(R17_DIR)/source.sum
	$(PYTHON) scripts/eco_source.py $(R17_OLD_SOURCE) $(R16_PATCHES) $(R17_BENCH_PATCHES)

release17-source: $(R17_DESIGN_JSON) $(R17_OLD_DESIGN_JSON)

release17-synth: $(R17_DESIGN_JSON)
	$(MAKE) synth DESIGN_JSON=$(R17_DESIGN_JSON) SYNTH_DIR=$(R17_SYNTH_DIR)

# the bench on the patched copy, TEST as for make bench
release17-bench: $(R17_DESIGN_JSON)
	$(MAKE) bench DESIGN_JSON=$(R17_DESIGN_JSON) BENCH_DIR=$(R17_DIR)/bench

# the same bench on release 1.6's RTL
release17-bench-old: $(R17_OLD_DESIGN_JSON)
	$(MAKE) bench DESIGN_JSON=$(R17_OLD_DESIGN_JSON) BENCH_DIR=$(R17_DIR)/bench_1_6

# The runs that hold the tests of release 1.7's mend. Each must end in BENCH
# FAIL on 1.6's RTL and pass on 1.7's.
R17_NEW_RUNS ?= replay
R17_CASES_DIR = $(R17_DIR)/bench_cases

release17-bench-cases: $(R17_DESIGN_JSON) $(R17_OLD_DESIGN_JSON)
	@mkdir -p $(R17_CASES_DIR)
	@status=0; for test in $(R17_NEW_RUNS); do \
		if $(MAKE) release17-bench-old TEST=$$test > $(R17_CASES_DIR)/$${test}_1_6.log 2>&1; then \
			old="BENCH PASS on 1.6, expected BENCH FAIL"; status=1; \
		elif grep -q '^BENCH FAIL' $(R17_DIR)/bench_1_6/$$test.log; then \
			old="$$(grep '^BENCH FAIL' $(R17_DIR)/bench_1_6/$$test.log) on 1.6"; \
		else \
			old="no BENCH FAIL on 1.6, see $(R17_CASES_DIR)/$${test}_1_6.log"; status=1; \
		fi; \
		if $(MAKE) release17-bench TEST=$$test > $(R17_CASES_DIR)/$$test.log 2>&1; then \
			new="BENCH PASS on 1.7"; \
		else \
			new="$$(grep -s '^BENCH FAIL' $(R17_DIR)/bench/$$test.log || echo 'no BENCH PASS') on 1.7, expected BENCH PASS"; \
			status=1; \
		fi; \
		echo "$$test: $$old, $$new"; \
	done; \
	if [ $$status -ne 0 ]; then echo "FAIL release17-bench-cases: see $(R17_CASES_DIR)"; fi; \
	exit $$status

# The layout of 1.7 is release 1.6's: release 1.5's stages, settings and
# hooks with 1.6's event bus trim and hold margin stages, run on 1.7's source
# in build/release17, and one stage of its own between those two, which
# moves port registers that lie too far off the port registers' mean clock
# arrival to a nearby clock leaf (flow/release17/port_clock.tcl). Every
# release15-* target serves 1.7 as release17-*.
R17_LAYOUT_DIR = $(R17_DIR)/layout
R17_AS_R15 = R15_DIR=$(R17_DIR) R15_PATCHES="$(R17_PATCHES)" R15_PICTURE=doc/layout_1_7.png \
	R15_SETTINGS="$(R15_SETTINGS) flow/release16/settings.tcl flow/release17/settings.tcl" \
	R15_PORT_TRIM=flow/release16/ports.tcl R15_PORT_CLOCK=flow/release17/port_clock.tcl \
	R15_HOLD_MARGIN="flow/release16/margin.tcl flow/release16/hold_reading.tcl"

.PHONY: release17 release17-stage release17-activity release17-all release17-spares release17-port-check \
	release17-equiv release17-picture release17-hold-buffers release17-tree release17-power release17-projection

release17 release17-stage release17-activity release17-all release17-spares release17-port-check \
release17-equiv release17-picture release17-hold-buffers release17-tree release17-power release17-projection:
	$(MAKE) $(patsubst release17%,release15%,$@) $(R17_AS_R15)
