handoff_05: hand-off views of release 1.4
=========================================

``make handoff RELEASE=1.4 HANDOFF_DIR=build/handoff14`` wrote the hand-off views from release 1.4's database
(``build/release14/layout``, ``6_final.def`` sha256 ``b0c6628944fc63f8``, built by ``make release14-layout``
in the working tree after commit 096fbc2, whose layout files the commit does not change), ``make
handoff-check`` read each of them back once, ``make handoff-case`` ran its failing case, and ``make
handoff-spares`` wrote the spare list. Each corner's timing model was written in a session of its own, from
constraints without driving cells. Every timing figure rests on the macros' typical-only views, so it is an
estimate.

Read-back
---------

The abstract, both Liberty models and the netlist agree on the 1,052 signal pins: 741 shapes on M4 and 311 on
M5 at the edges of the 329.184 x 207.36 um outline, and the supply pins on M9 (84 VDD and 96 VSS shapes), with
every layer closed over the outline. A top built from the final netlist links with the abstract and both
models, and leaves only the 35 reset and scan inputs without a delay. The port timing of the models against
the extracted layout gave:

=======  =======  ===  ==========
Corner   Figures  Off  Largest
                       difference
                       (ps)
=======  =======  ===  ==========
slow     104      0    0.79
fast     104      0    0.46
=======  =======  ===  ==========

``make handoff-check`` passed. ``make handoff-case`` raised the first setup value of a rising ``evt_valid``
in the slow model and the comparison failed on it, as it must (104 figures, 1 off, 58.57 ps).

The abstract
------------

``make handoff RELEASE=1.3 HANDOFF_DIR=build/handoff13`` wrote release 1.3's views in the same tree for the
comparison. The LEF of release 1.4 is the same file as release 1.3's, byte for byte (``cmp`` found no
difference, sha256 ``d6a30791776bb923`` for both, the value that ``handoff_04`` gives for 1.1 to 1.3), so
the abstract that chip integration holds stays valid. The Liberty models, the netlists, the SPEF, the GDS and
the mode SDCs are new.

Spare list
----------

``myeik_fme_spares.txt`` lists the 1,300 spare and tie cells of the 52 clusters with their master, origin,
state and nets, and the three free-running ``clk`` leaves nearest each cluster with their sinks, arrival and
slew at SS and FF, each read in a session of one corner. The six spares that the ECO took are marked
``used`` with the nets they now drive and read, from the list that the ECO stage wrote
(``spares_used.txt``):

==========================  ===========  ==========================================================
Spare                       Master       Nets
==========================  ===========  ==========================================================
``spare_c01_or2_1``         OR2x2        ``net20469``, ``u_intake.eco14_disabled`` to
                                         ``u_intake.eco14_not_recording``
``spare_c15_buf_1``         BUFx4        ``u_intake.eco14_disabled_near`` to ``u_intake.eco14_disabled``
``spare_c15_nand2_1``       NAND2x1      ``_1444_``, ``net20470`` to ``u_intake.eco14_disabled_near``
``spare_c32_and3_1``        AND3x1       ``u_phase_ctrl._0342_``, ``_0465_``, ``u_phase_ctrl._0003_`` to
                                         ``u_phase_ctrl.eco14_clear``
``spare_c32_aoi21_1``       AOI21xp5     ``u_phase_ctrl.eco14_clear``, ``u_phase_ctrl._0295_``,
                                         ``u_phase_ctrl._0001_`` to ``u_phase_ctrl.eco14_phase0_kept``
``spare_c32_or2_1``         OR2x2        ``u_phase_ctrl._0226_``, ``u_phase_ctrl._0346_`` to
                                         ``u_phase_ctrl.eco14_stop_at_end``
==========================  ===========  ==========================================================

``make release14-spares`` checks the layout against this list, and ``make spare-list-case`` shows the check
failing on a list with one used spare marked free and one free spare marked used (``eco_02``). As in 1.3,
70 of the leaf nets are free-running, the nearest free-running leaf driver lies 1.1 to 94.2 um from a
cluster centre, and 16 of the 52 clusters have none within 40 um.

Not run
-------

No top was built from the views beyond the read-back.
