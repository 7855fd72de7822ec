# Release 1.5: a new base layout of release 1.4's function (specification,
# section Release 1.5). Read after release 1.2's settings, by the 1.5 layout
# alone.

# spares: 1.3's plan, placed after the chains are stitched and before the
# tree, with the spare registers clocked by the tree
set spare_table flow/release13/spares.txt
set spare_clock_pins {sdfh CLK}

# clock tree: each macro's gate goes up the tree until its macro leads the
# registers at its inputs by 20 ps at the fast corner, at most three levels,
# never past a 35 ps lead, and back a level where the macro inputs keep
# under 10 ps of setup after repair
set macro_clock_lead 20
set macro_clock_most_lead 35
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

# hold buffer removal: a buffer goes if its path keeps the aim and this
# much more without it, one buffer of a chain a round
set hold_removal_guard 2
set hold_removal_rounds 3
