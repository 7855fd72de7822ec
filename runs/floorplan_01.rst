floorplan_01: outline, columns and pins from the first netlists
===============================================================

The floorplan stage (``make floorplan``) was run on both netlists of
`synth_01 <synth_01.rst>`_: four slices, the netlist that ``make synth`` left in
``build/synth``, and two slices, the count that synth_01 chose. The stage reads
the netlist, adds the area that the scan flops will take, sizes the outline
for 63% and places the 22 macros, the pins, the taps and the event bus
registers' fence. It took 3 seconds and 440 MB.

Outline
-------

The cell area counts every flop at the size of its scan twin (``DFFHQNx1``
at 0.292 um2 becomes ``SDFHx1`` at 0.365 um2). The core is then rounded up to
the 2.16 um step in height, so that north macros keep their M4 pins on track,
and to the 0.054 um site in width.

=====================================  ==================  ==================
Figure                                 4 slices            2 slices
=====================================  ==================  ==================
cells of the netlist (um2)             19,958              15,059
added by the scan flops (um2)          2,947               2,126
macros (um2)                           25,749              25,749
core (um)                              352.512 x 220.320   331.776 x 207.360
die (um)                               356.832 x 224.640   336.096 x 211.680
starting utilization                   62.6%               62.4%
pin channel (um)                       23.98               19.82
west band, east band (um)              25.0, 40.3          25.0, 40.3
middle band (um)                       52.3                39.4
=====================================  ==================  ==================

The plan's 15 um channels came from 11,000 um2 of cells. Both netlists hold
more, so the outline is wider than the two bands and five columns of 15 um
channels need (307 um). The extra width goes to the five pin channels, not to
the east band. At four slices each slice's logic (about 4,200 um2 with scan
flops) would otherwise meet 5,100 um2 of channel and middle band beside its
macros, 82% full, while the east band holds the egress at 55%.

Macros and pins
---------------

Every macro was placed on the site grid, flush with the north or south core
edge or stacked on another log macro, with its pin edge facing its pair
across a channel (left macro ``MY``, right ``R0``). With two slices each slice
has two columns (banks 0 and 1, then 2 and 3). The soft blockages at the
channel mouths are 3 um deep. Each channel keeps 101 to 108 um2 for the hold
buffers at its macro inputs (276 to 296 inputs, five ``BUFx2`` each) out of
1,600 to 1,950 um2.

The first placement put ``evt_valid`` at the south-west corner of the west
edge and left event bus registers up to 73 um from their pins, because the
event pins could take any place on the edge. The pins are now held to the
height of the middle band, where the broadcast leaves the intake, and their
130 registers are fenced into a 6 um strip beside them. The placement stage
then places the pins again once the cells have places. After that the check
found every event bus register within 20 um of its pin.

Checks
------

``make check-floorplan`` passed on both placed layouts: outline, utilization,
macro orientation and grid, halos, hold room, pin sides and layers, event bus
registers, scan flops and scan enable, and routing layers. It noted that the
chains are not stitched, so their count and balance were not judged.
``make check-floorplan-case`` fails ten checks on the bad case, as it must.

The early sign-off run on the four-slice placement passed the tap rule (every
cell on a row, no cell beyond the kit's distance) and the constraint checks,
and failed only on the two exceptions of ``constraints/interfaces.sdc`` that
cut the scan pins, which match no path until the chains are stitched. The
synthesized netlist fails the same way.

A first try kept the hold room by partial blockages of 95% density over each
channel. The legalizer read them as full blockages, moved cells 31.6 um on
average and added 52% of wire length, so the room is now checked after
placement instead. Not run: DRC of the macro placement and the grid, which
waits for routing.
