handoff_07: hand-off views of release 1.6
=========================================

``make handoff RELEASE=1.6 HANDOFF_DIR=build/handoff16`` wrote the hand-off views from release 1.6's database
in the clone of its release run (``build/release16/layout``, ``6_final.def`` sha256 ``2a04d7a19b53cf30``,
built at commit c5144e0), beside the release run's command. ``make handoff-check`` read each view back once
and failed on one input port, ``make handoff-case`` ran its failing case, and ``make handoff-spares`` wrote the
spare list, each with ``RELEASE=1.6 HANDOFF_DIR=build/handoff16``. Each corner's timing model was written in a
session of its own, from constraints without driving cells. Every timing figure rests on the macros'
typical-only views, so it is an estimate.

Read-back
---------

::

    PASS ports of the LEF: 1052 signal pins against 1052 netlist ports
    PASS ports of the Liberty myeik_fme_slow.lib: 1052 signal pins against 1052 netlist ports
    PASS ports of the Liberty myeik_fme_fast.lib: 1052 signal pins against 1052 netlist ports
    PASS signal pins: 741 shapes on M4, 311 shapes on M5, at the edges of the 329.184 x 207.36 um outline
    PASS supply pins: VDD 84 shapes, VSS 96 shapes on M9
    PASS obstructions: outline closed on M1 M2 M3 M4 M5 M6 M7 M8 M9
    PASS wrapper link: master myeik_fme BLOCK with 1054 pins, Liberty cell myeik_fme, unresolved cells 0, scenes slow fast
    PASS wrapper constraints: 35 input ports missing set input delay, 35 unconstrained endpoints, all of them among the 35 resets and scan inputs

The pins and outline are 1.4's, which the sign-off's frozen check holds against 1.4's committed floorplan
(``release_1_6``). The LEF was not compared byte for byte with 1.4's, whose views were not at hand.

=======  =======  ===  ==========  ===========  ==========
Corner   Figures  Off  Largest     Off in 1.5   Largest in
                       difference               1.5 (ps)
                       (ps)
=======  =======  ===  ==========  ===========  ==========
slow     104      2    7.71        2            3.42
fast     104      2    2.76        1            1.47
=======  =======  ===  ==========  ===========  ==========

``make handoff-check`` failed. Every miss is the setup of ``eg_tready``, and the tolerance is 1 ps or 0.5%,
whichever is more::

    corner slow
    FAIL eg_tready          clk     setup  rise     -60.67     -59.53     1.14
    FAIL eg_tready          clk     setup  fall     -51.66     -43.95     7.71
    104 figures, 2 off or missing, largest difference 7.71 ps
    corner fast
    FAIL eg_tready          clk     setup  rise     -45.09     -43.12     1.97
    FAIL eg_tready          clk     setup  fall     -45.32     -42.56     2.76
    104 figures, 2 off or missing, largest difference 2.76 ps

The other 101 figures at each corner lie within the tolerance, the largest of them 1.04 ps on ``tdo``'s
minimum at FF, inside its 0.5%. As on 1.5, in each miss the model asks for more setup than the layout needs,
which errs on the safe side for the chip; the difference grew from 3.42 to 7.71 ps at SS, and its cause is
still not traced. The views are therefore not accepted by their own check, and ``eg_tready`` stays a listed
miss.

``make handoff-case`` raised one setup value of the slow model, and the comparison failed on it as it should
(``FAIL evt_valid clk setup rise -156.82 -60.00 96.82``).

Spare list
----------

::

    spare list: 1525 cells in 61 clusters, 0 of them used, 155 free-running leaves, written to build/handoff16/myeik_fme_spares.txt

No fix of 1.6 takes a spare, so all 1,525 spare and tie cells are free. The list gives each cluster's cells
with their places, states and nets, and the free-running ``clk`` leaves near it with their arrivals and slews
at SS and FF, each read in a session of one corner.
