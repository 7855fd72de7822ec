handoff_09: hand-off views of release 1.7
=========================================

``make handoff RELEASE=1.7 HANDOFF_DIR=build/handoff17`` wrote the hand-off views from release 1.7's layout D
(``build/release17/layout``, ``6_final.def`` sha256 ``e9ae9cfd10f74e46``, built at commit 4186621;
``runs/release17_03.rst``) in 2 minutes 50 seconds, beside the release run's command. ``make handoff-check``
read each view back once and failed on one input port, ``make handoff-case`` ran its failing case, and ``make
handoff-spares`` wrote the spare list, each with ``RELEASE=1.7 HANDOFF_DIR=build/handoff17``. Each corner's
timing model was written in a session of its own, from constraints without driving cells. Every timing figure
rests on the macros' typical-only views, so it is an estimate.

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

The pins and outline are 1.4's, which the sign-off's frozen check holds against 1.4's committed floorplan. The
LEF was not compared byte for byte with 1.6's, whose views were not at hand.

=======  =======  ===  ==========  ===========  ==========
Corner   Figures  Off  Largest     Off in 1.6   Largest in
                       difference               1.6 (ps)
                       (ps)
=======  =======  ===  ==========  ===========  ==========
slow     104      2    3.47        2            7.71
fast     104      2    1.68        2            2.76
=======  =======  ===  ==========  ===========  ==========

``make handoff-check`` failed. Every miss is the setup of ``eg_tready``, and the tolerance is 1 ps or 0.5%,
whichever is more::

    corner slow
    FAIL eg_tready          clk     setup  rise     -30.38     -28.67     1.71
    FAIL eg_tready          clk     setup  fall     -30.50     -27.03     3.47
    104 figures, 2 off or missing, largest difference 3.47 ps
    corner fast
    FAIL eg_tready          clk     setup  rise     -23.55     -22.28     1.27
    FAIL eg_tready          clk     setup  fall     -22.03     -20.35     1.68
    104 figures, 2 off or missing, largest difference 1.68 ps

As on 1.5 and 1.6, in each miss the model asks for more setup than the layout needs, which errs on the safe
side for the chip. The views are therefore not accepted by their own check, and ``eg_tready`` stays a listed
miss. The other figures at each corner lie within the tolerance, the
largest of them 1.29 ps on ``tdo``'s minimum at SS, inside its 0.5%.

``make handoff-case`` raised one setup value of the slow model, and the comparison failed on it as it should
(``FAIL evt_valid clk setup rise -144.50 -60.00 84.50``).

Probe
-----

``make handoff-probe RELEASE=1.7 HANDOFF_DIR=build/handoff17`` (``runs/handoff_08.rst`` describes its
variants) ran on these views. On 1.7 both of ``eg_tready``'s worst setup ends at SS are the data pin of the
scan flop ``u_egress.flush_wait[2]`` (SDFHx3), where 1.6's were a clock gate's enable and ``eg_tuser[3]``::

    probe ends slow eg_tready rise: 145 ends
        -30.376  u_egress.flush_wait[2]$_DFFE_PP_/D
        -32.505  u_egress.eg_tuser[9]$_DFFE_PP_/D
    probe ends slow eg_tready fall: 145 ends
        -30.501  u_egress.flush_wait[2]$_DFFE_PP_/D
        -33.252  u_egress.flush_wait[1]$_DFFE_PP_/D

The models written again compare as on 1.6: with 144 ends or every end cut by false paths the tables stay
those of the hand-off view (1.71 and 3.47 ps off), and with ``flush_wait[2]``'s setup check taken out the
falling figure comes within the tolerance (0.81 ps) and the rising one stays 1.54 ps off. So on 1.7, too, the
model times a scan flop's data pin more strictly than the timer does, and why was not found.

Spare list
----------

::

    spare list: 1450 cells in 58 clusters, 0 of them used, 101 free-running leaves, written to build/handoff17/myeik_fme_spares.txt

No fix of 1.7 takes a spare, so all 1,450 spare and tie cells are free. The list gives each cluster's cells
with their places, states and nets, and the free-running ``clk`` leaves near it with their arrivals and slews
at SS and FF, each read in a session of one corner.
