handoff_04: hand-off views of release 1.3
=========================================

``make handoff RELEASE=1.3 HANDOFF_DIR=build/handoff13`` wrote the hand-off views from release 1.3's database
(``build/release13/layout``, ``6_final.def`` sha256 ``b060c7ecd8155dbc``, built by ``make release13-spares``
at commit ab43b96), ``make handoff-check`` read each of them back once, and ``make handoff-spares`` wrote the
spare list. Each corner's timing model was written in a session of its own, from constraints without driving
cells. Every timing figure rests on the macros' typical-only views, so it is an estimate.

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
fast     104      0    0.45
=======  =======  ===  ==========

``make handoff-check`` passed. ``make handoff-case`` raised the first setup value of a rising ``evt_valid``
in the slow model and the comparison failed on it, as it must (104 figures, 1 off, 58.50 ps).

The abstract
------------

The LEF of release 1.3 is the same file as release 1.2's, byte for byte (sha256 ``d6a30791776bb923``, also
that of 1.1), so the abstract that chip integration holds stays valid. The Liberty models, the netlists, the
SPEF, the GDS and the mode SDCs are new; the netlists hold the 1,300 spare and tie cells.

Spare list
----------

``myeik_fme_spares.txt`` lists every spare of the 52 clusters with its master, origin and tie nets, and the
three free-running ``clk`` leaves nearest each cluster with their sinks, arrival and slew at SS and FF, each
read in a session of one corner. Of 1,440 leaf nets whose loads are flip-flops alone and hold no port
register, 70 are free-running and 1,370 lie behind a clock gate. The nearest free-running leaf driver lies
1.1 to 94.2 um from a cluster centre (median 22.4 um), and 16 of the 52 clusters have none within 40 um. A
fix there takes a gated leaf of its group, a free-running leaf farther away, or a nearer cluster.

Not run
-------

No top was built from the views beyond the read-back, and no metal-only fix was made from the spare list.
