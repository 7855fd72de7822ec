route_02: routed layout to GDS
==============================

``make gds`` took the standing layout of `cts_02 <cts_02.rst>`_ (repair in
``func`` and ``shift``, 5 ps of hold in hand) through global and detailed
routing, the ECO stage, fill and the GDS merge, with 8 threads from the clock
tree on. Make reran placement and the later stages, since their settings
had changed. Slack from the routed stages on is read on wires extracted with the
platform's rules and rests on the macros' typical views, so it is an
estimate. The router's messages are in ``tools/logs/route_02.txt``.

Stages
------

==============  =========  ====  =========  ========  ==========  =======  =========  =======
Stage           Setup      TNS   Hold       Overflow  Router      Cells    Wall time  Memory
                slow (ps)        fast (ps)            violations
==============  =========  ====  =========  ========  ==========  =======  =========  =======
stitch          -          -     -          -         -           90,512   3 s        0.7 GB
clock tree      +9.4       0     +5.0       -         -           99,664   160 s      7.5 GB
global route    +9.5       0     +5.9       0         -           103,022  94 s       5.8 GB
detailed route  +8.0       0     +5.9       -         10          103,022  37 s       4.8 GB
ECO             +8.0       0     +5.9       -         10          103,022  21 s       3.2 GB
finish          +8.0       0     +5.9       -         2,642       103,022  95 s       11.4 GB
==============  =========  ====  =========  ========  ==========  =======  =========  =======

Cells leave out taps and fill. Global routing left 45 gcell edges above the
capacity that it keeps back, all with free tracks, so no edge is short. The
global route stage took 94 s, where an earlier run of nearly the same
settings took 43 s on a quieter machine. The detailed route
took 13 s and 887 mm of wire. Repair on the extracted wires tried one round
and undid it for too little gain, and the ECO stage found no miss. The finish
row counts the markers of the full rule check after fill, all of them the
macro spacing of `route_01 <route_01.rst>`_.

Final layout
------------

=============  ============  ============  ============  ============
Mode           Setup, slow   Setup, fast   Hold, slow    Hold, fast
=============  ============  ============  ============  ============
``func``       +8.0          +109.8        +23.7         +5.9
``shift``      +397.4        +483.1        +23.7         +5.9
``capture``    +10.0         +109.4        +23.7         +5.9
``mbist``      +10.0         +109.4        +23.7         +5.9
=============  ============  ============  ============  ============

No end has negative slack in any mode. At the typical corner ``func`` has
+75.7 ps of setup and +12.4 ps of hold. The event bus inputs hold the worst
setup, and the register port's inputs the worst hold, because the port
budgets leave these paths little room between the two::

    u_intake.pin_data[29]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  864.34  856.38    7.95 (MET)
    u_reg_port.pin_addr[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  192.15  198.05    5.91 (MET)

==========================================  =======================
Figure                                      Value
==========================================  =======================
cells, with 11,448 hold buffers             103,022
cell area, and with the macros (um2)        17,862 and 43,611
utilization of the core                     67%
fill cells                                  726,889
slowest register clock pin (ps)             42.2
port registers off the mean arrival (ps)    7.9 at most
antenna violations                          0 (no rules in the kit)
GDS                                         200 MB, 3 empty macros
==========================================  =======================

The three macro views have no layout, so the GDS holds them as empty cells,
which sign-off reads as black boxes. ``doc/layout.png`` is drawn from the
final DEF, with clock wires shown and signal wires left out.

Not run
-------

Sign-off's timing, electrical, routing, DRC and LVS checks were not run on
this layout. No equivalence check or scan shift simulation was run on the
final netlist here. The 10 router violations stand until the floorplan leaves
room between the macros.
