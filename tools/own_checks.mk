# gate-level runs: the kit's cell models as a library, without their timing
SIMULATE_NETLIST = $(SIMULATE) -nospecify $(addprefix -v ,$(CELL_MODELS))

# switching activity as SAIF from $(2) to $(3), both in picoseconds, which
# is the simulator's tick under the bench's 1ns/1ps timescale
SIMULATE_ACTIVITY = $(SIMULATE) --activity $(1) --activity-from $(2) -timeout $(3)
