include tools/tools.mk

DESIGN_NAME = myeik_fme
THREADS ?= 2
PYTHON ?= python3

# The ECO's patched copy has its own design description.
DESIGN_JSON ?= design.json
design = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))$(1)))')
RTL_FILES := $(call design,["files"])
MACROS := $(call design,["macros"])

# platform
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef

# The first threshold voltage gives the flops, the others serve logic only.
VT_LIST = LVT RVT SLVT
vt_tag = $(patsubst SLVT,SL,$(patsubst RVT,R,$(patsubst LVT,L,$(1))))
OTHER_VTS = $(wordlist 2,$(words $(VT_LIST)),$(VT_LIST))

corner_libs = $(foreach vt,$(VT_LIST), \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)
SLOW_LIB_FILES = $(call corner_libs,SS)
FAST_LIB_FILES = $(call corner_libs,FF)
MACRO_LIB_FILES = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

TECH_LEF = $(LEF_DIR)/asap7_tech_1x_201209.lef
SC_LEFS = $(foreach vt,$(VT_LIST),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
MACRO_LEFS = $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
RC_FILE = $(PLATFORM_DIR)/setRC.tcl

# The platform's list, less the clock gate, and the flops without a scan
# twin (DFFHQx4, DFFLQx4), so that every flop can become an SDFH or SDFL
# after the floorplan. Sequential cells of the other voltages are barred too.
CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* \
	$(foreach vt,$(OTHER_VTS),$(addsuffix _ASAP7_75t_$(call vt_tag,$(vt)),DFF* DHL* DLL*))

export DESIGN_NAME THREADS PLATFORM_DIR RTL_FILES SLOW_LIB_FILES FAST_LIB_FILES MACRO_LIB_FILES
export TECH_LEF SC_LEFS MACRO_LEFS RC_FILE CLOCK_GATE_CELL DONT_USE_CELLS

# synthesis
SYNTH_DIR = build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_NAME).v
SYNTH_SDC = constraints/func.sdc
CONSTRAINTS = $(wildcard constraints/*.sdc)
TOP_PARAMETERS ?=
export SYNTH_DIR SYNTH_NETLIST SYNTH_SDC TOP_PARAMETERS

# layout
LAYOUT_DIR = build/layout
MODE_SDCS = $(foreach mode,func shift capture mbist,constraints/$(mode).sdc)
export LAYOUT_DIR MODE_SDCS

.PHONY: synth model bench bench-case early clean

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(CONSTRAINTS) $(DESIGN_JSON) tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	cat $(SYNTH_DIR)/units.rpt

# floorplan, place, check-floorplan and the other layout stages
include flow/flow.mk
include eco.mk
include release12.mk
include release13.mk
include release14.mk
include release15.mk
include release16.mk
include bench16.mk
include release17.mk
include bench14.mk
include ci.mk
include signoff.mk
include records.mk
include flow/handoff.mk

# equivalence of the synthesized and placed netlists with the RTL
include tools/equiv.mk

# proofs behind the verdicts on mutant survivors
include mutants.mk
include tools/mutant_equiv.mk

.PHONY: equiv equiv-case

equiv: $(EQUIV_VERDICTS)

equiv-case: $(EQUIV_DIR)/case/verdict

# protocol models
model:
	model/murphi/run.sh

# testbench
BENCH_DIR = build/bench
BENCH_TOP := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["top"])')
BENCH_TIMESCALE := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"].get("timescale", "1ns/1ps"))')
BENCH_FILES := $(call design,["bench"]["files"])
SOURCE_ROOT = $(patsubst ./,,$(dir $(DESIGN_JSON)))
MACRO_MODELS = $(foreach macro,$(MACROS),$(SOURCE_ROOT)tb/macros/$(macro).sv)
TEST ?= workload
SEED ?= 1
PLUSARGS ?= +test=$(TEST)

bench:
	mkdir -p $(BENCH_DIR)
	$(SIMULATE) -nospecify -v $(CLOCK_GATE_MODEL) $(RTL_FILES) $(BENCH_FILES) $(MACRO_MODELS) $(PLUSARGS) \
		> $(BENCH_DIR)/$(TEST).log 2>&1 || (tail -20 $(BENCH_DIR)/$(TEST).log; exit 1)
	tail -5 $(BENCH_DIR)/$(TEST).log
	test "$$(tail -1 $(BENCH_DIR)/$(TEST).log)" = "BENCH PASS"
	! grep -q '^BENCH FAIL' $(BENCH_DIR)/$(TEST).log

# the target must fail on a run that the bench fails
bench-case:
	! $(MAKE) bench TEST=unknown_test BENCH_DIR=$(BENCH_DIR)/case
	grep '^BENCH FAIL' $(BENCH_DIR)/case/unknown_test.log

# constraints on the synthesized netlist
early: $(SYNTH_NETLIST)
	signoff run signoff/$(DESIGN_NAME).toml --early $(SYNTH_NETLIST) --out build/early

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(BENCH_DIR) build/early
