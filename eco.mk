# Release 1.1 is a functional ECO on the routed database of release 1.0. The
# RTL and bench of 1.0 stay as they are. The ECO's changes to them are the
# patches in eco/, which apply to a copy under build/eco/source.
ECO_DIR = build/eco
ECO_SOURCE = $(ECO_DIR)/source
ECO_DESIGN_JSON = $(ECO_SOURCE)/design.json
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/$(DESIGN_NAME).v
ECO_LAYOUT_DIR = $(ECO_DIR)/layout
ECO_BASE = $(LAYOUT_DIR)/6_final.odb

# Sign-off, the own checks, the records and the hand-off serve the current
# release, the newest whose release run passed: RELEASE=1.0 points them at the
# base layout and its configuration, RELEASE=1.2 at the new layout of
# release12.mk, RELEASE=1.3 at 1.2's layout with spare cells (release13.mk),
# RELEASE=1.4 at the metal-only ECO on 1.3's layout (release14.mk),
# RELEASE=1.5 at the new base layout of release15.mk, RELEASE=1.6 at the
# same flow's layout of 1.6's source (release16.mk), and RELEASE=1.7, the
# default, at 1.6's flow with the port clock stage on 1.7's source
# (release17.mk).
RELEASE ?= 1.7
SCAN_SPARES =
SPARES_USED =
ifeq ($(RELEASE),1.0)
SIGNOFF_CONFIG = signoff/$(DESIGN_NAME).toml
FINAL_DIR := $(LAYOUT_DIR)
CURRENT_DESIGN_JSON = design.json
RELEASE_TARGET = gds
SCAN_LISTING = doc/scan_chains.rst
else ifeq ($(RELEASE),1.1)
SIGNOFF_CONFIG = signoff/$(DESIGN_NAME)_eco1.toml
FINAL_DIR := $(ECO_LAYOUT_DIR)
CURRENT_DESIGN_JSON = $(ECO_DESIGN_JSON)
RELEASE_TARGET = eco
SCAN_LISTING = doc/scan_chains.rst
else ifeq ($(RELEASE),1.2)
SIGNOFF_CONFIG = signoff/$(DESIGN_NAME)_1_2.toml
FINAL_DIR := build/release12/layout
CURRENT_DESIGN_JSON = $(ECO_DESIGN_JSON)
# sign-off's frozen table starts from release 1.1's final layout
RELEASE_TARGET = eco release12
SCAN_LISTING = doc/scan_chains_1_2.rst
else ifeq ($(RELEASE),1.3)
SIGNOFF_CONFIG = signoff/$(DESIGN_NAME)_1_3.toml
FINAL_DIR := build/release13/layout
CURRENT_DESIGN_JSON = $(ECO_DESIGN_JSON)
# release 1.2's layout is the base of the spares and the start of the frozen
# table, and release13 builds it
RELEASE_TARGET = release13
SCAN_LISTING = doc/scan_chains_1_2.rst
SCAN_SPARES = --spares spare_
else ifeq ($(RELEASE),1.4)
SIGNOFF_CONFIG = signoff/$(DESIGN_NAME)_1_4.toml
FINAL_DIR := build/release14/layout
CURRENT_DESIGN_JSON = build/release14/source/design.json
# release 1.3's layout is the base of the ECO and the start of the frozen
# table, and release14 builds it
RELEASE_TARGET = release14
SCAN_LISTING = doc/scan_chains_1_2.rst
SCAN_SPARES = --spares spare_
SPARES_USED = build/release14/layout/spares_used.txt
else ifeq ($(RELEASE),1.5)
SIGNOFF_CONFIG = signoff/$(DESIGN_NAME)_1_5.toml
FINAL_DIR := build/release15/layout
CURRENT_DESIGN_JSON = build/release15/source/design.json
# release 1.4's layout is the start of the frozen table
RELEASE_TARGET = release14 release15
SCAN_LISTING = doc/scan_chains_1_5.rst
SCAN_SPARES = --spares spare_
else ifeq ($(RELEASE),1.6)
SIGNOFF_CONFIG = signoff/$(DESIGN_NAME)_1_6.toml
FINAL_DIR := build/release16/layout
CURRENT_DESIGN_JSON = build/release16/source/design.json
# the frozen table starts from release 1.4's floorplan in signoff/frozen, so
# that 1.6 lays out no earlier release
RELEASE_TARGET = release16
SCAN_LISTING = doc/scan_chains_1_6.rst
SCAN_SPARES = --spares spare_
else ifeq ($(RELEASE),1.7)
SIGNOFF_CONFIG = signoff/$(DESIGN_NAME)_1_7.toml
FINAL_DIR := build/release17/layout
CURRENT_DESIGN_JSON = build/release17/source/design.json
RELEASE_TARGET = release17
SCAN_LISTING = doc/scan_chains_1_7.rst
SCAN_SPARES = --spares spare_
else
$(error RELEASE is 1.0, 1.1, 1.2, 1.3, 1.4, 1.5, 1.6 or 1.7, not $(RELEASE))
endif
SIGNOFF_NAME = $(basename $(notdir $(SIGNOFF_CONFIG)))

.PHONY: eco-source eco-synth eco-compare eco eco-equiv eco-bench

# patched copy of the source, made again only when a source or patch changes
$(ECO_DIR)/source.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum design.json scripts/eco_source.py $(ECO_PATCHES) $$(find rtl tb model -type f | sort) > $@.$$$$; \
		if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(ECO_DESIGN_JSON): $(ECO_DIR)/source.sum
	$(PYTHON) scripts/eco_source.py $(ECO_SOURCE) $(ECO_PATCHES)

eco-source: $(ECO_DESIGN_JSON)

eco-synth: $(ECO_DESIGN_JSON)
	$(MAKE) synth DESIGN_JSON=$(ECO_DESIGN_JSON) SYNTH_DIR=$(ECO_SYNTH_DIR)

# the logic difference between 1.0's synthesized netlist and the patched RTL
eco-compare: eco-synth $(SYNTH_NETLIST)
	$(MAKE) equiv-difference DESIGN_JSON=$(ECO_DESIGN_JSON) SYNTH_DIR=$(ECO_SYNTH_DIR) EQUIV_DIR=$(ECO_DIR)/equiv \
		EQUIV_BASE_NETLIST=$(SYNTH_NETLIST) | tee $(ECO_DIR)/compare.rpt

# the bench on the patched copy, TEST as for make bench
eco-bench: $(ECO_DESIGN_JSON)
	$(MAKE) bench DESIGN_JSON=$(ECO_DESIGN_JSON) BENCH_DIR=$(ECO_DIR)/bench

# The ECO edits 1.0's routed database. It reruns when the base layout or the
# content of its scripts changes.
ECO_SCRIPTS = $(LAYOUT_LATE) flow/eco1.tcl flow/eco1_edits.tcl $(wildcard tools/layout_eco1.tcl)

$(ECO_LAYOUT_DIR)/eco1.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_SCRIPTS) > $@.$$$$; \
		if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(ECO_LAYOUT_DIR)/5_3_eco.odb: override THREADS = $(ROUTE_THREADS)
$(ECO_LAYOUT_DIR)/5_3_eco.odb: $(ECO_LAYOUT_DIR)/eco1.sum $(ECO_BASE)
	LAYOUT_DIR=$(ECO_LAYOUT_DIR) ECO_BASE=$(ECO_BASE) $(LAYOUT) -log $(ECO_LAYOUT_DIR)/5_3_eco.log flow/eco1.tcl

# the finishing stage of 1.0: fill, checks, netlist, extraction and reports
$(ECO_LAYOUT_DIR)/6_final.odb: override THREADS = $(ROUTE_THREADS)
$(ECO_LAYOUT_DIR)/6_final.odb: $(LAYOUT_DIR)/finish.sum $(ECO_LAYOUT_DIR)/5_3_eco.odb
	LAYOUT_DIR=$(ECO_LAYOUT_DIR) $(LAYOUT) -log $(ECO_LAYOUT_DIR)/6_final.log flow/finish.tcl

$(ECO_LAYOUT_DIR)/6_final.def $(ECO_LAYOUT_DIR)/6_final.v $(ECO_LAYOUT_DIR)/6_final.spef: $(ECO_LAYOUT_DIR)/6_final.odb ;

$(ECO_LAYOUT_DIR)/6_final.gds: $(LAYOUT_DIR)/gds.sum $(ECO_LAYOUT_DIR)/6_final.def
	$(GDS_PYTHON) flow/gds.py $(ECO_LAYOUT_DIR)/6_final.def $@ --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) --cells $(CELL_GDS) --allow-empty '^fake' \
		> $(ECO_LAYOUT_DIR)/6_final_gds.log || (cat $(ECO_LAYOUT_DIR)/6_final_gds.log; exit 1)

eco: eco-synth $(ECO_LAYOUT_DIR)/6_final.gds

# The ECO's netlists against the patched RTL. The make that runs the proofs
# takes the patched source, so it is kept from the layout stages, and the
# proof of the final netlist is made again each time.
eco-equiv: eco
	rm -rf $(ECO_DIR)/equiv/6_final
	$(MAKE) equiv DESIGN_JSON=$(ECO_DESIGN_JSON) SYNTH_DIR=$(ECO_SYNTH_DIR) EQUIV_DIR=$(ECO_DIR)/equiv \
		EQUIV_LAYOUT_DIR=$(ECO_LAYOUT_DIR) EQUIV_LAYOUT_PREREQ= EQUIV_LAYOUT_STAGES=6_final

# the ECO's cells marked on a crop of the final layout
doc/eco1_layout.png: $(ECO_LAYOUT_DIR)/6_final.gds scripts/eco_picture.py
	$(GDS_PYTHON) scripts/eco_picture.py $< $@ --def $(ECO_LAYOUT_DIR)/6_final.def --lef $(SC_LEFS) \
		--layers $(PLATFORM_DIR)/KLayout/asap7.lyp --match 'u_phase_ctrl\.eco1_.*' --width 400 --show 7/0 19/0

.PHONY: eco-picture
eco-picture: doc/eco1_layout.png
