handoff_03: hand-off views of release 1.2
=========================================

``make handoff RELEASE=1.2 HANDOFF_DIR=build/handoff12`` wrote the hand-off views from release 1.2's database
(``build/release12/layout``, ``6_final.def`` sha256 ``8c45dbff99c4dcea``, built by ``make release12`` at
commit 9175be5), and ``make handoff-check`` read each of them back once, as ``handoff_02`` did for release
1.1. Each corner's timing model was written in a session of its own, from constraints without driving cells.
Every timing figure rests on the macros' typical-only views, so it is an estimate.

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

``make handoff-check`` passed. The slow model's ``eg_tready`` miss of releases 1.0 and 1.1 (2.60 and 1.29 ps,
``handoff_02``) does not occur on this layout: the model and the layout agree on ``eg_tready`` within 0.01 ps
at both corners. Its cause was not found on the earlier layouts, so this shows only that it is absent here.

The abstract
------------

The LEF of release 1.2 is the same file as release 1.1's, byte for byte (sha256 ``d6a30791776bb923``
for both), so the abstract that chip integration holds stays valid. The Liberty models, the netlists, the
SPEF and the mode SDCs are new.

Failing case
------------

``make handoff-case`` on 1.2's slow model sets the first setup value of a rising ``evt_valid`` to -60 ps,
and the comparison fails on it, as it must::

    FAIL evt_valid          clk     setup  rise    -118.48     -60.00    58.48
    104 figures, 1 off or missing, largest difference 58.48 ps
