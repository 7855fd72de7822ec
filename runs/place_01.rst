place_01: placement against the 640 ps clock
============================================

The placement stage (``make place``) swaps the flops for scan flops, places
the cells with timing, repairs slew, load and setup, and legalizes. It was
run on both netlists of `synth_01 <synth_01.rst>`_ with the floorplans of
`floorplan_01 <floorplan_01.rst>`_, with 4 threads. Timing is read at the slow
corner in ``func`` with ideal clocks, estimated wires, scan flops, clock gates,
5% OCV and the specified uncertainty. The target is a worst slack of -32 ps
(5% of the period) before routing. All slack figures rest on the macros'
typical views.

Results
-------

=========================  ========  ========
Figure                     4 slices  2 slices
=========================  ========  ========
worst setup slack (ps)     -93       -28
total negative slack (ps)  -5,418    -117
registers that miss        80        3
hold slack, ideal (ps)     -7        -7
placed cells (no taps)     127,894   98,817
cell and macro area (um2)  49,497    43,553
utilization                64.1%     63.8%
SLVT share of cells        11.3%     10.5%
global routing use         20.4%     19.9%
wall time, whole flow      67 s      58 s
peak memory                1.6 GB    1.3 GB
=========================  ========  ========

The two-slice layout meets the target. A trial global route of each
placement left no edge short of tracks, and read -46 ps at two slices once
routed wires were estimated.

Worst paths at two slices::

    g_slice[0].u_slice.u_harvester.slot_count[0]$_DFF_P_/D  596.98  625.14  -28.16 (VIOLATED)
    g_slice[0].u_slice.u_harvester.slot_write_pointer$_DFF_P_/D  591.79  618.13  -26.34 (VIOLATED)
    g_slice[0].u_slice.u_harvester.word_credits[0]$_DFF_P_/D  598.13  619.07  -20.94 (VIOLATED)

All three start at ``g_bank[0].u_bank.merge_source`` and run 14 cells (386 ps)
and 139 um of wire (142 ps) to the harvester, 51 um away. At four slices the
misses are logic too: the harvester's ``word_credits`` and ``slot_count``
take 480 to 520 ps of logic in 19 to 21 cells, ``u_rob.retry_tag`` 605 ps in
19 cells with 8 ps of wire, and the bank's ``write_changed`` gathers 128 bits
along the 84 um macro edge (315 ps of logic, 201 ps of wire). Placement
cannot mend these. They need fewer levels in the RTL or synthesis.

Cause and fix
-------------

The first placement of the four-slice netlist, with the repair of slew and
load alone, missed by 158 ps, with 23 ns of negative slack. Setup repair after
that (``repair_timing -setup``) brought it to -33 ps and -1.4 ns for 19 um2.
The outcome then moved by tens of picoseconds with the placer's seed, so the
other ideas were tried on three seeds:

=================================================  ================  ======================
Placement (4 slices)                               Worst slack (ps)  Negative slack (ns)
=================================================  ================  ======================
slew and load repair only                          -158              -23.2
with setup repair, seeds 1, 2, 3                   -33, -46, -86     -1.4, -1.8, -4.2
edge registers fenced, seeds 1, 2, 3               -36, -50, -56     -0.8, -2.5, -3.0
high effort, seeds 1, 2, 3                         -33, -46, -41     -1.4, -1.8, -1.5
fences, density 0.55 and 0.70 (not 0.62)           -148, -83         -11.2, -4.1
a second setup repair after legalizing             no change         no change
=================================================  ================  ======================

Fencing the registers of every west, east and north pin along their edge did
not narrow the spread and left registers far from their own pins, so only the event bus registers are
fenced (floorplan_01). High effort is kept, as it halved the worst seed's
miss. Estimating wires by the extraction rules instead of the platform's
layer values gave the same figures.

The final four-slice figure (-93 ps) came after the grid over the macros
changed (ir_early_01), with the same settings, and shows the same spread.

Not run: the clock tree, hold repair, routing and sign-off's timing. The
scan chains are not stitched, so each scan input still loops to its own flop.
