release_1_3: release run of myeik_fme 1.3, SIGNOFF PASS
=======================================================

``make signoff RELEASE=1.3 SIGNOFF_ARGS=--release`` ran the sign-off command's release run on release 1.3's
configuration ``signoff/myeik_fme_1_3.toml`` at commit 94986b7, in a fresh clone with an empty build folder.
The make built the patched source and its synthesis, the workload activity, release 1.2's layout to GDS with
its port check, the spare cells in 1.2's routed layout with their check and 1.3's port check, and then ran the
command and the own scripts. The release bars allow nothing to stand open, and the run compared its figures
with the record of ``signoff_07`` in ``runs/signoff.csv``. The last line read::

    SIGNOFF PASS myeik_fme_1_3: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both layouts came out bit for bit like those of ``signoff_07``: ``6_final.def`` sha256 ``8c45dbff99c4dcea``
for 1.2 and ``b060c7ecd8155dbc`` for 1.3. The whole make took 78 minutes: 26 for the layouts, 51.5 for the
command and one for the own scripts, which passed (32 chains shift, no unknown control output after reset,
chains with the 104 spare registers out of them, SLVT 7.7%). For five minutes of the layout build a test of
the CI checks after the flow shared the machine (15 cores); nothing else ran beside it.

=======================================  ==========================  ==========================
Figure                                   Release run                 Goal of the configuration
=======================================  ==========================  ==========================
power at the workload                    87.01 mW                    at most 87.4 mW
setup slack, SS, every mode              +18.7 ps                    at least +10 ps
hold slack, FF, every mode               +9.7 ps                     at least +5 ps
cells added / removed / resized / moved  1,300 / 0 / 0 / 0           1,300 / 0 / 0 / 0 at most
frozen table                             7 of 7, no change           ports, pins, pin order,
                                         (104 spare registers        outline, placement and
                                         excepted from clock_tree)   clock tree kept
placed cells, with and without spares    98,709 and 97,409           -
cell area                                16,717 um2                  -
wire length                              1,009 mm                    -
IR drop, worst rail                      1.06% (VDD)                 at most 2.4%
memory BIST through the TAP              12,806 cycles               at most 20,000
events, entries per slice, a cycle       1.00, 1.00                  at least 0.99
goals                                    12 of 12                    -
record                                   21 of 21 figures as         -
                                         recorded
=======================================  ==========================  ==========================

Timing and power rest on the macros' typical-only views, so they are estimates.

Releases 1.0, 1.1 and 1.2 from the release commit
-------------------------------------------------

The release run's clone of 94986b7 built release 1.2's layout from its empty build folder and gave its
``6_final.def`` bit for bit (sha256 ``8c45dbff99c4dcea``, 26 minutes with 1.3's spares). After the run the
same clone ran ``make gds``, which built release 1.0 from synthesis to GDS in 9.1 minutes, and then ``make
eco``, which built the ECO on it in 3.1 minutes, taking the patched source and its synthesis that the
release run had made. Both gave the ``6_final.def`` of their release bit for bit: ``6ee2fb1c24123602`` for
1.0 (``release_1_0``) and ``261e49c621a05eb4`` for 1.1 (``eco_01``). Nothing else ran on the machine during
these two builds.

What was not run
----------------

Everything that the command runs ran. DRC ran on the 139 of 693 windows that the command samples at this
size. The rtl check rests 245 of its 80,298 compare points on 20,000 random cycles, as in ``signoff_07``. The
mutant check passed with the survivors 1, 27, 97 and 105 that ``runs/bench_02.rst`` names. The release run
needs neither 1.0 nor 1.1; they were built after it, as above.
