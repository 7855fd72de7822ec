ir_early_01: static IR drop of the grid before placement
========================================================

The early IR analysis (``make ir-early``) solved the floorplan's power grid
with the specified currents, before any cell had a place, on the outlines of
`floorplan_01 <floorplan_01.rst>`_. It took 4 seconds and 790 MB.

Model
-----

Each macro draws its specified power at one access per cycle, scaled by the
activity of its role in stop-phase replay. The cells' 50 mW are spread evenly
over the rows through their tap and end cells. The supply is 0.70 V, the
typical corner at which sign-off reads power, and 0.63 V at the slow corner
for comparison. The same power gives more current at 0.63 V. All figures rest
on the macros' typical views, so they are estimates.

========================  ======  ======  ========  ==========
Macros                    Count   mW      Activity  Total (mW)
========================  ======  ======  ========  ==========
bitmap (256x128)          8       6.0     1.0       48.0
cache (256x128)           8       6.0     0.8       38.4
change log (256x64)       4       4.0     1.0       16.0
reorder buffer (64x64)    2       2.0     1.0       4.0
========================  ======  ======  ========  ==========

The VDD and VSS bump arrays each have a 50 um pitch, are offset by 25 um in x
and y and are centred on the die (35 VDD and 28 VSS bumps at four slices).
Each bump feeds the grid at points 1 um apart along the M9 straps of its net
under its 16 um footprint. The same shapes are the design's supply pins, so
sign-off feeds the grid there too.

=====  =====  ==========  =========  =====================================
Layer  Dir    Width (um)  Pitch      Use
=====  =====  ==========  =========  =====================================
M1,M2  H      0.018       row        rails
M5     V      0.12        5.4 (2.7)  over cells (over macros), joins M4 pins
M6     H      0.288       5.4
M7     V      0.544       10.8
M8     H      1.2         5.0        centred on bump rows
M9     V      1.2         5.0        centred on bump columns, supply pins
=====  =====  ==========  =========  =====================================

Results
-------

Worst static drop, with the limit at 2.4% of the supply at the workload's
power:

======================  ===========  ===========  ===========  ===========
Net                     4 slices TT  4 slices SS  2 slices TT  2 slices SS
======================  ===========  ===========  ===========  ===========
VDD                     0.97%        1.20%        1.06%        1.31%
VSS                     0.78%        0.96%        0.99%        1.23%
======================  ===========  ===========  ===========  ===========

The worst place at four slices is the east end of the middle band's rows,
39 um from the nearest column of VDD bumps. The bitmap row reads 0.41%.

Sizing
------

Variants of the grid were solved on the four-slice outline (TT, VDD):

===============================================  ==========
Grid                                             Worst drop
===============================================  ==========
bumps from the die corner, M5 straps at 5.4 um   1.00%
bumps centred (kept)                             0.97%
no M7 straps                                     10.21%
M8 and M9 at 0.8 um                              1.13%
M6 at 10.8 um                                    1.33%
M5 at 10.8 um                                    1.34%
===============================================  ==========

M6 and M8 both run horizontally, so without M7 nothing joins them. The thinner
grids also pass. The full grid was kept, because the placed power will not be
spread as evenly as this model's, and global routing after placement used
only 20% of the tracks, so the straps take nothing that signals need.

On the two-slice outline the first grid gave 1.51% at a reorder-buffer
register file: at 8.36 um wide it was crossed by only one M5 strap of each
net. M5 straps at 2.7 um over every macro brought it to 1.06%, and the bitmap
row at four slices from 0.51% to 0.41%.

On the outline of an earlier netlist the M5 straps started at the platform's offset
and the rails ran 4.6 um past the last strap at the east edge, which read
1.42% there. Centring the straps on the core took it to 1.18%.

Not checked: the grid's vias against the design rules (the cut pitches of
M6 to M7 and M8 to M9 follow the machine notes), current density (the ASAP7
LEF gives no limit), and the drop with placed power, which sign-off's ir
check reads.
