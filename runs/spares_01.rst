spares_01: spare cells in release 1.2's routed layout
=====================================================

Release 1.3 adds the spare cells of the Myeik-FME specification, section Spare cells, to release 1.2's
routed database. ``make release13-spares`` ran at commit ab43b96 on the release 1.2 layout in
``build/release12/layout`` (``6_final.def`` sha256 ``8c45dbff99c4dcea``). The plan's script read 1.2's final
DEF, the spare table and the LVT Liberty views at TT, and wrote the insertion list. The stage then inserted and
tied the cells, routed the new nets incrementally, and the finishing stage of 1.2 filled, checked and
extracted the result.

Whether 1.2's gaps hold the plan
--------------------------------

1.2's placement leaves 20,870 um2 of filler sites outside the event register fence and the channel mouths'
blockages, 32% of the core. The plan needs 129.6 um2. Around each cluster centre, the free sites within
10 um took 75.8 to 232.9 um2 before any spare went in, against about 2.5 um2 for one cluster, so every
cluster fitted within 6 um of its centre and no cell of 1.2 had to move. The preferred way, an insertion into
1.2's routed database, was therefore taken, and no new layout was needed.

::

    clusters: 52, 1300 cells, 20 spares and 5 tie cells each
    inputs a cluster: 47, tie fanout at most 12
    free room before: 20870 um2 of filler sites outside regions and blockages
    spare area: 129.6 um2
    registers: 25598, nearest cluster at most 35.6 um, median 14.3 um, 99th percentile 29.3 um, 0 over 40 um

Count by kind and region
------------------------

=================  ===========  ========  ==================
Unit               Logic cells  Clusters  Added for distance
=================  ===========  ========  ==================
slice 0            27,479       17        3
slice 1            27,500       16        2
reorder buffer     4,415        3         0
egress             17,672       10        1
phase and port     1,476        2         0
TAP and BIST       738          2         0
intake             405          2         0
=================  ===========  ========  ==================

The own check ``make spare-check`` read the final DEF::

    spare clusters: 52, 1300 cells
    cells by kind: sdfh 104, ao22 156, inv 156, and2 104, and3 52, or2 52, nor2 52, nand2 52, aoi21 52,
      oai21 52, xor2 52, buf 52, delay 104, tiehi 156, tielo 104
    registers: 25598, nearest cluster at most 35.6 um (median 14.3), rule 40 um; second nearest at most
      64.7 um (median 28.7)
    PASS spares: every cluster holds every kind, tied by its own tie cells, and every register lies within
      the distance rule

By floorplan column, the centre holds 12 clusters, each slice stripe 6 to 9, the east band 7 and the west
band 4. One intake cluster stands beside the event register fence at x = 9.9 um. On release 1.2's layout the
check fails as it must (``make spare-check-case``)::

    FAIL spares: no spare cluster in build/release12/layout/6_final.def

Tie states
----------

The state of least mean leakage gave ``CLK`` and ``SE`` at 1 and ``D`` and ``SI`` at 0 for the spare
registers, every input at 1 for ``AO22x1``, ``INVx1``, ``OR2x2``, ``NOR2x1``, ``AOI21xp5`` and ``XOR2xp5``,
and every input at 0 for the rest. The spares leak 17.7 nW a cluster at TT by those figures, 0.9 uW in all.

Stage
-----

The stage removed 4,735 fillers, added 1,300 cells and 260 tie nets, and removed, resized and moved no cell
of 1.2. The router closed the new nets in four passes (157 violations, then 13, 3 and 0) in 3 s. Total wire
rose from 1,007,952 um to 1,009,277 um. The finishing stage found no rule marker and no antenna violation.
The plan, the insertion and the finish took about ten minutes.

=====================================  ===================  ===================
Figure                                 1.2                  1.3
=====================================  ===================  ===================
cells, no taps or fill                 97,409               98,709
cells without the spares               97,409               97,409
cell area (um2)                        16,587.8             16,717.4
wire (um)                              1,007,952            1,009,277
setup, flow's final report (ps)        +12.3                +12.3
hold, flow's final report (ps)         +11.7                +11.7
event bus setup, a corner a session    +16.3                +16.5
event bus hold, a corner a session     +11.6                +11.6
=====================================  ===================  ===================

The flow's final report times both corners in one session, which reads the event bus from one reference
register. The port check (``make release13-port-check``) reads the ports a corner a session, as sign-off
does. Sign-off's figures of 1.3, power included, are in ``signoff_07``.

Not run
-------

No metal-only fix was made with the spares, so the leaf rule, the hold delay cells and the reconnection rule
of the specification stand untried on a layout.
