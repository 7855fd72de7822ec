place_02: layout of the two-slice netlist to placement
======================================================

The layout stages ran from the floorplan to placement on the netlist of
`synth_02 <synth_02.rst>`_ (two slices, 82,869 cells), with the scripts and
settings of `place_01 <place_01.rst>`_ and 4 threads. Make started them by
itself when the netlist's content changed. Figures of timing and power rest on
the macros' typical views, so they are estimates.

Floorplan and grid
------------------

============================================  ====================
Figure                                        Value
============================================  ====================
cells of the netlist, with scan flops (um2)   15,377 (scan 1,865)
macros (um2)                                  25,749
core (um)                                     324.864 x 203.040
die (um)                                      329.184 x 207.360
starting utilization                          62.3%
west band, pin channels, east band (um)       25.0, 18.47, 40.1
middle band (um)                              35.0
bumps, VDD and VSS                            28 and 24
============================================  ====================

The early IR analysis read 1.11% on VDD and 1.06% on VSS at the typical
corner, and 1.37% and 1.30% at 0.63 V, against 2.4%. The worst places are
among the cells. The bitmap row reads 0.77% on VDD.

Placement
---------

=============================  =======
Figure                         Value
=============================  =======
worst setup slack (ps)         +10
total negative slack (ps)      0
ends within 30 ps of failing   26
hold slack, ideal (ps)         -7
placed cells (no taps)         89,516
cell and macro area (um2)      41,634
utilization                    63.6%
SLVT share of cells            10.3%
=============================  =======

The placement meets the -32 ps target with 42 ps in hand. The nearest ends::

    g_slice[1].u_slice.u_cache.result_entry_data[3][94]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  589.11  579.14    9.97 (MET)
    g_slice[0].u_slice.u_queue.afull$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  596.50  579.25   17.25 (MET)
    g_slice[1].u_slice.g_bank[0].u_bank.u_sram.u_collar.bist_fail$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  596.50  577.92   18.58 (MET)

The cache's result registers are reached through 12 cells and 5 buffers over
210 um of wire (130 ps), for ends 50 um apart. The queue's almost-full flag is
logic (462 ps in 15 cells), and the collar's compare follows the macro's
240 ps read.

A trial global route used 20.7% of the tracks. It left 74 gcell edges over
their adjusted capacity, all with free tracks, and no part of the die above
100%. The fullest spot is the mouth of slice 0's first south channel at
106% of what detailed routing can fill. On the routed wires' estimate the
worst slack was -15 ps and the total -233 ps, so the margin of placement is
gone once the wires are known.

=========  =========  ===========
Stage      Wall time  Peak memory
=========  =========  ===========
floorplan  3 s        385 MB
pdn        2 s        327 MB
scan       1 s        329 MB
place      45 s       1.3 GB
ir-early   4 s        670 MB
=========  =========  ===========

``make check-floorplan`` passed every check and noted that the 32 chains are
not stitched yet. Not run: the clock tree, hold repair, routing and
sign-off's timing.
