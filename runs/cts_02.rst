cts_02: trees balanced for shift
================================

``make cts`` ran twice on the placement of the two-slice netlist, with the
changes that `cts_01 <cts_01.rst>`_ called for. The first run repaired in all
four modes with 10 ps of hold in hand. The second, which stands, repairs in
``func`` and ``shift`` with 5 ps of hold in hand, and times ``capture`` and
``mbist`` after routing. Both ran on 8 threads with estimated wires, and
their slack rests on the macros' typical views. The router's messages are in
``tools/logs/cts_02.txt``.

Trees
-----

The ``clk`` tree is rooted at the south pin, built from ``BUFx4``, ``BUFx8``
and ``BUFx12f`` cells with clock wires priced on M5, and bounded to 25 ps of
skew. The macros sit on it behind their gates. The ``reg_clk`` and ``tck``
trees came out at 104 and 210 ps at the slow corner, against about 300 ps for
``clk``. The stage then adds buffers at their roots until their mean arrival
at the fast corner is within 8 ps of the ``clk`` mean, so that the crossings
that ``shift`` times as ordinary paths need no hold buffers.

==========================  ================  ================  ================
Clock, mean arrival (ps)    slow corner       typical corner    fast corner
==========================  ================  ================  ================
``clk``, 25,433 registers   287 (280 to 299)  215 (210 to 225)  176 (170 to 186)
``reg_clk``, 97 registers   291               215               170
``tck``, 82 registers       294               217               172
==========================  ================  ================  ================

These are the arrivals after routing, midway between early and late. Sixteen
buffers delay ``reg_clk`` and eight delay ``tck``. The registers on the ports
of ``clk`` lie within 7.9 ps of its mean at the slow corner, 5.0 ps at the
typical and 4.2 ps at the fast one, against a window of 32 ps. The slowest
register clock pin sees 42.2 ps at the slowest corner, under the 60 ps that
sign-off allows at the typical corner.

Repair
------

=======================================  ================  ================
Figure                                   every mode,       func and shift,
                                         hold margin 10    hold margin 5
=======================================  ================  ================
setup ends under 10 ps before repair     748, worst -74    748, worst -74
worst setup slack, slow corner (ps)      +7.2              +9.4
worst hold slack, fast corner (ps)       +8.5              +5.0
hold buffers                             11,569            8,002
cells (no taps)                          102,827           99,664
cell area (um2)                          17,795            17,605
wall time                                406 s             160 s
peak memory                              17.2 GB           7.5 GB
=======================================  ================  ================

With all four modes loaded, every slack of ``capture`` and ``mbist`` equalled
that of ``func``, while memory and time more than doubled. Those two modes
therefore leave repair, and the finish stage times them on the extracted
layout. With the smaller hold margin the tree stage put in 8,002 hold buffers
instead of 11,569. Repair at global routing then added 3,337 against 1,791,
so the routed layout holds 11,448 hold buffers against 13,665, and keeps
5.9 ps of hold (`route_02 <route_02.rst>`_).

On the routed layout the hold buffers feed these pins:

=================================================  =======  ======
Load of the buffer chain                           Chains   Cells
=================================================  =======  ======
scan input of the next flop in a chain             5,384    5,852
logic, mostly the collar multiplexers at macros    1,866    3,873
data input of a flop                               790      1,271
macro pin directly                                 132      446
=================================================  =======  ======

The scan paths take half of the buffers, because neighbouring flops in a
chain can sit on different leaves of the tree. The macro inputs need 50 ps of
hold behind one multiplexer.

Not run: sign-off's timing and an equivalence check of the netlist after
repair.
