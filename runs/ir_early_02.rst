ir_early_02: static IR drop of the frozen grid at two-slice rates
=================================================================

The early IR analysis (``make ir-early``) was run again on the floorplan and
power grid of the frozen outline (core 324.864 x 203.040 um), with the access
rates and cell power of the two-slice build. The first run,
`ir_early_01 <ir_early_01.rst>`_, charged the macros at the rates of a
four-slice replay and the cells at the planned 50 mW.

Model
-----

The access rates are the highest of each macro role in the bench's power
window (``make build/own/power/window.saif``, the workload run on the RTL,
seed 1), taken from the share of the window in which each macro's access
pins are high. Sign-off adds a fixed 1.8 mW to each 256x128, which is charged
here at every rate. The cells carry 45.2 mW, sign-off's power in the same
window less its macros (94.0 - 48.8 mW in `signoff_02 <signoff_02.rst>`_),
spread evenly over the rows.

========================  =====  ===========  ====  ==========
Macros                    Count  mW per cycle  Rate  Total (mW)
========================  =====  ===========  ====  ==========
bitmap (256x128)          8      6.0 + 1.8     0.24  25.9
cache (256x128)           8      6.0 + 1.8     0.19  23.5
change log (256x64)       4      4.0           0.19  3.0
reorder buffer (64x64)    2      2.0           0.00  0.0
========================  =====  ===========  ====  ==========

Measured rates in the window were 0.21 to 0.24 for the bitmap banks, 0.17 to
0.19 for the caches and 0.15 to 0.19 for the logs. The reorder buffer is not
accessed in that window.

Results
-------

The report ``ir_early.rpt`` of the run gives, against 2.4% of the supply::

    macros 52.5 mW, cells 45.2 mW, limit 2.4 % of the supply
    tt     VDD    0.70  10.34 (1.48%)   2.74 (0.39%) ...
    tt     VSS    0.70   6.72 (0.96%)   1.39 (0.20%) ...
    ss     VDD    0.63  11.49 (1.82%)   3.05 (0.48%) ...
    ss     VSS    0.63   7.47 (1.19%)   1.55 (0.25%) ...
    PASS: every net and corner within the limit

======  ===========  ===========  ==========================
Net     TT (0.70 V)  SS (0.63 V)  ir_early_01, two slices TT
======  ===========  ===========  ==========================
VDD     1.48%        1.82%        1.06%
VSS     0.96%        1.19%        0.99%
======  ===========  ===========  ==========================

The drop is higher than in the first run although the power is lower,
because the frozen outline has fewer bumps than the floorplan of
``ir_early_01`` (28 VDD and 24 VSS), and the worst place is among the
cells, whose power is spread evenly here. Sign-off's IR check, with placed
power, read 1.28% in ``signoff_02``.

Not checked: the drop with the reorder buffer busy, which no bench window
gives at full rate, and current density, for which the ASAP7 LEF gives no
limit.
