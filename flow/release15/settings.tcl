# Release 1.5: a new base layout of release 1.4's function (specification,
# section Release 1.5). Read after release 1.2's settings, by the 1.5 layout
# alone.

# scan stitching: the chain listing of this layout
set scan_listing doc/scan_chains_1_5.rst

# clock tree: each macro's gate goes up the tree until its macro leads the
# registers at its inputs by 20 ps at the fast corner, at most three levels
# and never past a 30 ps lead, and back a level where the macro inputs keep
# under 10 ps of setup after repair. A lead of up to 70 ps cost 0.38 mW at
# the clock tree stage, in the repair of the gates' enables.
set macro_clock_lead 20
set macro_clock_most_lead 30
set macro_clock_most_levels 3
set macro_clock_setup_floor 10

# options of the tree builder on top of 1.2's
set tree_options {}

# Hold aims: sign-off's 5 ps and 1 ps for the extraction on the routed
# wires, and no padding on estimates, whose near misses the routed repair
# mends on the extracted wires.
set hold_margin -0.01
set eco_hold_margin 6

# area recovery on the routed layout
set area_slack_floor 40
set area_slack_keep 30

# The event bus keeps this much hold above the aim after the removal, by a
# raised uncertainty at its registers: sign-off read its hold 1.5 to 3 ps
# under the flow's port check on releases 1.2 and 1.4.
set port_hold_reserve 3.0
set scan_hold_reserve 6.0

# hold buffer removal: a buffer goes if its path keeps the aim and this
# much more without it, one buffer of a chain a round
set hold_removal_guard 2
set hold_removal_rounds 3
