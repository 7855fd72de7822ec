release_1_2: release run of myeik_fme 1.2, SIGNOFF PASS
=======================================================

``make signoff RELEASE=1.2 SIGNOFF_ARGS=--release`` ran the sign-off command's release run on release 1.2's
configuration ``signoff/myeik_fme_1_2.toml`` at commit 5d17f4f, in a fresh clone with an empty build folder.
``make eco`` and ``make release12`` had built release 1.0's layout, the ECO on it and release 1.2's layout in
that clone at commit 5b250b0, an hour before, and the clone was then brought to 5d17f4f, which changes the
tools' equivalence copy, the one-corner sessions' thread count, the picture script, documents, run records
and ``runs/signoff.csv``; none of these is an input of the layouts, and make found them up to date. The
kernel had stopped the first attempt of that build's finishing stage for memory, and make went on from it.
The release bars allow nothing to stand open, and the run compared its figures with the record of
``signoff_06`` in ``runs/signoff.csv``. The last line read::

    SIGNOFF PASS myeik_fme_1_2: 30 passed; not applicable: antenna, rebuilt, levels, faults

All three layouts came out bit for bit like those of ``signoff_06`` (``6_final.def`` sha256
``6ee2fb1c24123602`` for 1.0, ``261e49c621a05eb4`` for 1.1 and ``8c45dbff99c4dcea`` for 1.2). The command
and the own scripts after it took 61 minutes, and the own scripts passed.

=======================================  ==========================
Figure                                   Release run
=======================================  ==========================
power at the workload                    87.0 mW (goal 88.9 mW)   
setup slack, SS, every mode              +18.4 ps (goal +10 ps)  
hold slack, FF, every mode               +8.6 ps (goal +5 ps)    
placed cells                             97,409
cell area                                16,588 um2
wire length                              1,008 mm
IR drop, worst rail                      1.06%
memory BIST through the TAP              12,806 cycles
events, entries per slice, a cycle       1.00, 1.00
coverage, lines and branches             99.6%, 99.1%
frozen table                             4 of 4, no change
record                                   21 of 21 figures as recorded
=======================================  ==========================

Timing and power rest on the macros' typical-only views, so they are estimates.

Releases 1.0 and 1.1 from the release commit
--------------------------------------------

A second fresh clone at 5d17f4f, with an empty build folder, ran ``make gds`` (12 minutes) and ``make eco``
(5 minutes). Both gave the ``6_final.def`` of their release bit for bit: ``6ee2fb1c24123602`` for 1.0
(``release_1_0``) and ``261e49c621a05eb4`` for 1.1 (``eco_01``).

What was not run
----------------

Everything that the command runs ran. DRC ran on the 139 of 693 windows that the command samples at this
size. The rtl check rests the registers that it does not prove on random cycles, as in ``signoff_06``.
