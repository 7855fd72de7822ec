release_1_1: release run of myeik_fme 1.1, SIGNOFF PASS
=======================================================

``make signoff SIGNOFF_ARGS=--release`` ran the sign-off command's release run on the ECO's configuration
``signoff/myeik_fme_eco1.toml`` at commit 0b5ba77, in a fresh clone with an empty build folder. ``make eco``
had built release 1.0's layout and the ECO on it in that clone at commit 04f9717, 12 minutes before, and the
clone was then brought to 0b5ba77, which changes only documents, run records and ``runs/signoff.csv``, so
make found the layouts up to date. The release bars allow nothing to stand open, and the run compared its
figures with the record of ``signoff_05`` in ``runs/signoff.csv``. The last line read::

    SIGNOFF PASS myeik_fme_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both layouts came out bit for bit like those of ``signoff_05`` (``6_final.def`` sha256 ``6ee2fb1c24123602``
for 1.0 and ``261e49c621a05eb4`` for the ECO). The command and the own scripts after it took 65 minutes, and
the own scripts passed.

=======================================  ==========================
Figure                                   Release run
=======================================  ==========================
setup slack, SS, every mode              +10.9 ps
hold slack, FF, every mode               +5.3 ps
placed cells                             94,922
cell area                                16,634 um2
wire length                              1,036 mm
power at the workload                    93.6 mW
IR drop, worst rail                      1.90%
memory BIST through the TAP              12,806 cycles
events, entries per slice, a cycle       1.00, 1.00
coverage, lines and branches             99.6%, 99.1%
ECO: cells added, removed, resized,      11, 0, 0, 0
moved
ECO: nets routed again                   20
frozen table                             6 of 6, no change
record                                   21 of 21 figures as recorded
=======================================  ==========================

Timing and power rest on the macros' typical-only views, so they are estimates.

What was not run
----------------

Everything that the command runs ran. DRC ran on the 139 of 693 windows that the command samples at this
size. The rtl check rests 247 of 80,298 compare points on random cycles, as in ``signoff_05``. The base checks
of the ECO's edit script (commit d8545f8) came after this run. With them ``make eco`` rebuilt the same
``6_final.def``, but the release run was not repeated on that commit.
